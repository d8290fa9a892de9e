===================================
Seaway-PIMC interface specification
===================================

This is what is seen at the ports and registers of ``pimc_top``, and at the
ports of the branch partition ``pimc_branch``. Timing terms (S, B(n), strobe
J, RBD, D) are those of the design specification, section "Sample timing".

Top ports
=========

Here k is 0 to 3. Every input is driven by ``sg13g2_buf_4`` and every output
sees 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - core clock, 138.24 MHz
   * - ``cfg_clk``
     - in
     -
     - register clock, ``core_clk`` / 2, rising edges aligned
   * - ``lane_clk{k}``
     - in
     -
     - recovered clock of lane k, 30.72 MHz
   * - ``core_rst_n``, ``cfg_rst_n``, ``lane_rst{k}_n``
     - in
     - asynchronous
     - active-low resets, see "Resets" in the design specification
   * - ``lane{k}_data[31:0]``
     - in
     - ``lane_clk{k}``
     - decoded PHY word, bits 31:24 first in time
   * - ``lane{k}_charisk[3:0]``
     - in
     - ``lane_clk{k}``
     - control flag of each octet, bit 3 for bits 31:24
   * - ``lane{k}_valid``
     - in
     - ``lane_clk{k}``
     - the word is present
   * - ``txref{k}_data[31:0]``
     - in
     - ``core_clk``
     - TX reference sample, I in 31:16, Q in 15:0
   * - ``txref{k}_valid``
     - in
     - ``core_clk``
     - one cycle per sample, 32 per multiframe
   * - ``rxout{k}_data[31:0]``
     - out
     - ``core_clk``
     - corrected RX sample, I in 31:16, Q in 15:0
   * - ``rxout{k}_valid``
     - out
     - ``core_clk``
     - one cycle per corrected sample
   * - ``s_axi_*``
     - in/out
     - ``cfg_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``*prot``
   * - ``cfg_irq``
     - out
     - ``cfg_clk``
     - interrupt, active high, level
   * - ``sysref``
     - in
     - ``core_clk``
     - SYSREF, periodic or single
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode; 0 in functional mode
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in/out
     - chain clock
     - chains 0 to 23: branch b chain c at 6 b + c (c = 5 on
       ``lane_clk{b}``); 24 to 26 top ``core_clk`` chains; 27 top
       ``cfg_clk`` chain

``rxout{k}_data`` holds its last value between valid cycles. While
``rxout{k}_valid`` is low the data has no meaning.

AXI4-Lite behaviour
===================

The slave takes one write and one read at a time. ``awvalid`` and
``wvalid`` may come in either order or together; ``awready`` and
``wready`` are raised together once both are present, and ``bvalid``
follows. ``arready`` is raised for one cycle when ``arvalid`` is seen and
the read channel is idle, and ``rvalid`` follows.

* Responses are OKAY (0), SLVERR (2) or DECERR (3).
* A write with ``wstrb`` other than 4'b1111 has no effect and ends with
  SLVERR. This rule comes before the read-only, capture and reserved ones.
* An address outside the map below ends with DECERR, which takes precedence
  over SLVERR. Address bits 1:0 are ignored.
* A write to a read-only register has no effect and ends with OKAY.
* After a cfg reset that leaves a branch write running in the core, the next
  write waits until that one has completed.
* While the core is in reset, every access except to ``ID``, ``CONFIG`` and
  ``LINK_STATUS`` ends with SLVERR, and writes have no effect. A branch write
  that a core reset catches after the branch's SRAM took it has its effect
  and ends with OKAY, and every other write that the reset catches ends with
  SLVERR and has no effect. However a cfg reset and a core reset overlap, no
  branch resource changes unless an access asked for it.
* A read and a write accepted in the same cycle on the same register: the
  read returns the value before the write.
* A read and a write to branch resources that are pending together go to the
  core in the order read first, then write.
* A read returns 0 in bits that a register does not define.

Register map
============

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50494D43
   * - 0x0004
     - ``CONFIG``
     - RO
     - 3:0 K, 7:4 number of branches (4)
   * - 0x0008
     - ``LINK_CTRL``
     - RW
     - 0 ``link_enable``, 1 ``sysref_realign``, 2 ``scramble``, 12:8
       ``rbd``
   * - 0x000C
     - ``LINK_STATUS``
     - RO
     - 3:0 lane k aligned (in the data state with its multiframe start known;
       after a core reset, a change of ``scramble`` or an overflow, from the
       lane's next multiframe start), 7:4 branch k released, 8 ``lmfc_valid``
       (a SYSREF edge has been seen), 9 core in reset
   * - 0x0010
     - ``ERROR``
     - W1C
     - 3:0 ``lane_late``, 7:4 ``overflow``, 11:8 ``underflow``, 15:12
       ``sync_lost``, 16 ``sysref_error``
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - bits 16:0 enable the ``ERROR`` bit of the same number, bit 31 enables
       ``LMS_STATUS.done``
   * - 0x0018
     - ``ARRIVAL``
     - RO
     - lane k occupancy at the last LMFC boundary in bits 8k+4:8k, 0 for a
       lane that was not aligned then
   * - 0x001C
     - ``TX_CTRL``
     - RW
     - bit k: estimate enabled for branch k
   * - 0x0020
     - ``LMS_CTRL``
     - RW
     - 1:0 branch, 6:4 target set, 13:8 ``mu_shift``, 31 ``start``
       (write 1 to start, reads 0)
   * - 0x0024
     - ``LMS_STATUS``
     - RO, W1C
     - 0 ``busy``, 1 ``done`` (W1C), 2 ``rejected`` (W1C)
   * - 0x0040 + 0x10 k
     - ``TX_DELAY{k}``
     - RW
     - 7:0 D of branch k, 2 to 254
   * - 0x0044 + 0x10 k
     - ``NCO_STEP{k}``
     - RW
     - 31:0 NCO phase step a sample

``LINK_CTRL``, ``TX_CTRL``, ``LMS_CTRL``, ``TX_DELAY{k}`` and
``NCO_STEP{k}`` are static settings: ``core_rst_n`` clears them (``TX_DELAY``
to 2) and ``cfg_rst_n`` does not. ``IRQ_ENABLE`` is cleared by
``cfg_rst_n``. ``ERROR`` bits are set by core events and held until cleared
by writing 1; ``core_rst_n`` clears them. ``cfg_irq`` is high while any
enabled bit is set.

A write of ``LMS_CTRL`` with ``start`` while ``busy`` is set changes nothing
and ends with SLVERR. Changing ``NCO_STEP{k}`` while the branch's estimate is
enabled shifts the phase from the strobe at which the core takes it.

Branch windows
--------------

Branch k has a window of 0x2000 bytes at 0x2000 (k + 1). Each 32-bit word in
a window is one access through the branch memory port.

.. list-table::
   :header-rows: 1

   * - Offset
     - Content
     - Access
   * - 0x0000 to 0x03FF
     - TX delay line SRAM, word a at 4 a
     - RW
   * - 0x0400 to 0x07FF
     - coefficient SRAM, word a at 0x400 + 4 a (set s, word w at a = 32 s + w)
     - RW
   * - 0x0800 to 0x0FFF
     - capture SRAM, entry e: reference at 0x800 + 8 e, residual at
       0x800 + 8 e + 4
     - RO (writes are ignored and end with OKAY)
   * - 0x1000
     - ``COEF_CTRL``
     - W: 2:0 set to switch to. R: 2:0 active set, 3 switch busy, 6:4
       requested set
   * - 0x1004
     - ``CAPTURE_CTRL``
     - W: bit 0 arms. R: 0 armed, 1 running, 2 done, 3 ``invalid``, 4
       ``set_changed``, 10:8 set of entry 0
   * - 0x1008
     - ``CAPTURE_PHASE``
     - RO: phase of entry 0
   * - 0x100C
     - ``CAPTURE_PREVIOUS``
     - RO: reference before entry 0
   * - 0x1010 to 0x1FFF
     - reserved
     - reads 0, writes ignored, OKAY

A ``COEF_CTRL`` write while a switch is busy is refused (no effect, OKAY);
software reads the busy bit first. ``core_rst_n`` makes set 0 active with both
register banks cleared to zero, so the estimate is zero until a switch loads a
set. Arming a capture while one is armed or running restarts it.

Requests that meet on one resource
==================================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI and the LMS updater on one branch's memory port
     - the top alternates between them; both complete; their order is free.
       A set that the LMS updater targets must not be written over AXI
       while it runs, since the last write wins
   * - set switch and a port write to the coefficient SRAM
     - a write acknowledged before the switch request is in the loaded set; a
       write that arrives during the load waits for it and is not
   * - set switch from AXI and from the LMS updater
     - whichever reaches ``COEF_CTRL`` first switches; the other is refused
       while the first is busy, and the LMS updater then retries until its
       switch is taken
   * - capture read and capture write
     - a read returns the entry as it is in the cycle the read is served; an
       entry not yet written in the running capture holds the previous
       capture's data
   * - datapath and port on the TX delay line SRAM
     - the datapath goes first; a port access is acknowledged within six
       cycles. A port write to the address that the datapath reads changes
       the sample
   * - AXI read and write on one register
     - see "AXI4-Lite behaviour"

Branch ports
============

The branch has the same clocks and reset rules as the top, with one lane.
All ports other than the lane and scan ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``lane_clk``, ``lane_rst_n``
     - clocks and resets; the resets come from the top's pins
   * - ``lane_data``, ``lane_charisk``, ``lane_valid``
     - the lane, straight from the top's pins
   * - ``txref_data``, ``txref_valid``
     - the TX reference, straight from the top's pins
   * - ``rxout_data``, ``rxout_valid``
     - corrected sample, one cycle after the difference register
   * - ``sync_strobe``
     - one cycle per strobe
   * - ``sync_frame0``
     - with the strobe that is strobe 0 of a multiframe
   * - ``sync_align``
     - with the first strobe after a new SYSREF alignment, which is strobe 1
       of multiframe 0 (J = 1)
   * - ``sync_release``
     - with strobe RBD of every multiframe while ``link_enable`` is set
   * - ``stat_aligned``
     - lane aligned, as ``LINK_STATUS`` bits 3:0, synchronized
   * - ``stat_occupancy[4:0]``
     - synchronized write pointer minus the multiframe-start pointer q, 0
       while the lane is not aligned
   * - ``stat_released``
     - branch is released
   * - ``stat_lane_late``, ``stat_overflow``, ``stat_underflow``,
       ``stat_sync_lost``
     - one cycle per event
   * - ``stat_capture_done``, ``stat_switch_busy``
     - capture done, switch busy
   * - ``mem_req``, ``mem_write``, ``mem_select[1:0]``,
       ``mem_address[8:0]``, ``mem_wdata``
     - memory port request; select 0 TX SRAM, 1 coefficient SRAM, 2 capture
       SRAM (address bit 0 picks reference 0 or residual 1), 3 branch
       registers (address is the register offset / 4)
   * - ``mem_ack``, ``mem_rdata``
     - one-cycle acknowledge, with read data in the same cycle
   * - ``ctl_link_enable``, ``ctl_tx_enable``, ``ctl_scramble_enable``,
       ``ctl_tx_delay``, ``ctl_nco_step``
     - static settings
   * - ``scan_en``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - chains 0 to 4 on ``core_clk``, 5 on ``lane_clk``

Memory port handshake: the top raises ``mem_req`` with the other request
fields and holds them until the cycle in which ``mem_ack`` is high. It then
lowers ``mem_req`` for at least one cycle before the next request. The branch
acknowledges within 64 cycles, at most six for the TX SRAM when no set load
or capture competes. The branch registers the request at its pins and the
answer before them, so these bounds include one cycle for each.

A core reset ends a pending request, and the top drops ``mem_req`` at its own
core reset. From the third core edge after ``core_rst_n`` falls, the branch
acknowledges only an SRAM write that it had registered before its reset took
effect. That write lands, and its acknowledge comes at most three cycles
after the branch's reset, so the top answers the AXI write with OKAY.
