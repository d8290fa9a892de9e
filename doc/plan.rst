==================================
Seaway-PIMC design specification
==================================

Seaway-PIMC cancels passive intermodulation (PIM) in the four receive
branches of a 4T4R FDD radio unit. Each branch takes the TX reference of its
antenna, models the PIM that the transmitter creates in the receive band, and
subtracts that estimate from the received sample before the sample goes to the
CPRI framer. The block is built in IHP SG13G2 at a 138.24 MHz core clock as a
hierarchy of two levels: the branch partition ``pimc_branch``, hardened once
and placed four times (``u_branch0`` to ``u_branch3``), and the top
``pimc_top`` that holds the four branches, the lane deskew, the shared LMS
updater, the register bus and the I/O staging.

The ports and registers are specified in the interface specification. The
bit-exact reference model in ``model/`` follows
this document, and where the two disagree this document is right.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
   * - ``core_clk``
     - 7.2338 ns (138.24 MHz)
     - chip synthesizer
     - reference
   * - ``cfg_clk``
     - 14.4676 ns (69.12 MHz)
     - ``core_clk`` divided by 2 in the chip divider
     - synchronous, rising edges aligned at the pins
   * - ``lane_clk0`` to ``lane_clk3``
     - 32.5521 ns (30.72 MHz)
     - PHY clock recovery
     - frequency-locked to the core reference (4.5 core cycles), unknown
       phase, asynchronous to every other clock

Paths between ``cfg_clk`` and ``core_clk`` are ordinary single-cycle paths of
one core period, so the two domains exchange signals without synchronizers.
The core side does not know the cfg phase, so any core event that the cfg side
must see is held in a register until the cfg side clears it. Every crossing
between a lane clock and another clock goes through a wrapper: the Gray-coded
pointers of the elastic buffer, two-stage ``sync_bit`` synchronizers for level
signals, and ``reset_sync`` for resets. Each such crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 5.0 ns with its hold check removed.

Scan shift runs every clock pin at 25 MHz (40 ns). The modes are ``func`` and
``shift``, and both use the same clock names.

Sample timing
=============

A lane word is one JESD204B frame (F = 4 octets) and carries one I/Q sample
at 30.72 MSps, which is 4.5 core cycles a sample. A multiframe is 32 frames,
so the local multiframe clock (LMFC) period is exactly 144 core cycles.

All timing below is referred to ``core_clk`` rising edges at the block pins.

* Edge S is the first edge at which ``sysref`` is sampled high after being
  sampled low at the edge before.
* The LMFC boundaries are the edges B(n) = S + 144 n. Multiframe n runs from
  B(n) up to B(n+1).
* Strobe m of multiframe n (m = 0 to 31) is at edge B(n) + floor(9 m / 2),
  which gives the pattern 0, 4, 9, 13, 18, ... of four and five cycles. The
  strobe index is J = 32 n + m, counted from S.
* A later ``sysref`` edge that lands on a boundary confirms the count. One
  that does not sets ``sysref_error`` and, only while ``sysref_realign`` is
  set, becomes the new S.
* No strobe is issued before the first SYSREF edge. At a realigning edge the
  old count's strobe at that edge is still issued, with its ``sync_frame0``
  and ``sync_release``, so strobes stay at least four cycles apart.
  Multiframe 0 of a new alignment has no strobe 0, so a release at RBD = 0
  first comes in multiframe 1, and ``ARRIVAL`` is first taken at B(1).

Every branch datapath unit is a time-multiplexed pipeline that takes one
sample per strobe, so a branch accepts one sample every four core cycles at
least. ``lane_deskew`` issues the strobe, the multiframe start and the
release to all four branches from one register each, through the same number
of registers to every branch, so all branches act in the same core cycle.

TX sample numbering
-------------------

The DFE delivers one ``txref{k}_valid`` per sample, 32 per multiframe, at any
fixed phase to the strobes. A TX sample that is sampled at the pins at an
edge t with B(n) <= t < B(n+1) and is the p-th valid of that multiframe
(p = 0 first) gets the index i = 32 n + min(p, 31). The TX delay line stores
it at address i mod 256. Numbering the samples from the LMFC, instead of from
the newest stored sample, keeps every sample exactly once whatever the valid
phase. Every valid after the 31st of a multiframe is stored at position 31,
so a 33rd valid overwrites the 32nd sample and the last one stays. The
branches number samples by the last alignment whose ``sync_align`` reached
them, so an alignment replaced before its first strobe is not used.

The number of a sample is known only six cycles after the pins, when a new
alignment has had time to arrive, so the delay line keeps the last three
samples in registers and queues up to two SRAM writes behind the strobe read
and the port. This keeps every sample while the valids come four or five
cycles apart, as the strobes do, and also with one extra valid at any cycle
of a multiframe.

At strobe J the delay line reads TX sample J - D, where D is ``TX_DELAY``.
D must be 2 or more, since sample J - 1 can still be on its way into the SRAM
at strobe J for some valid phases, and at most 254, since sample J - 255
shares its address with sample J + 1, which can already be arriving.

The estimate
------------

The estimate pipeline runs ahead of the RX path. The TX sample read at strobe
J' (call it x[J'] = sample J' - D) has its estimate ready for the RX word
that is read at strobe J = J' + 8. The corrected sample of strobe J is
therefore

  out(J) = sat16(rx(J) - Z(J)),

where Z(J) is formed from TX samples J - 8 - D (current tap) and J - 9 - D
(previous tap), the NCO phase of strobe J - 8, and the coefficient set that
was active at strobe J - 8. While ``TX_CTRL`` for the branch is 0 at strobe
J - 8, Z(J) is 0 and the output equals the RX word.

The previous tap is the sample read at the previous strobe, so for one strobe
after a change of D it is J - 9 - D with the former D. The capture's
previous reference follows it. The canceller pairs estimates and RX words by
count across a new alignment too. After a reset the first eight strobes
subtract zero, and a tap of a sample numbered below 0 is the word that the
delay line held at its address.

Datapath arithmetic
===================

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. A complex value
has a real part (I) and an imaginary part (Q); in a 32-bit word I is bits
31:16 and Q is bits 15:0, both signed 16-bit. ``cmul(a, b)`` is the exact
complex product (a.I b.I - a.Q b.Q, a.I b.Q + a.Q b.I), and a shift applies
to each part. The widths given here are large enough that no intermediate
value overflows, so the model computes with unbounded integers.

CORDIC (``cordic``)
-------------------

The CORDIC runs in vectoring mode on the delayed TX sample x and carries a
companion vector that turns the other way, so it delivers the envelope and the
unit phasor without an angle.

1. Start: if x.I < 0, then X = -x.I * 4, Y = -x.Q * 4 and U = -39797,
   otherwise X = x.I * 4, Y = x.Q * 4 and U = 39797. V = 0. X, Y, U and V
   are 20-bit signed.
2. Twelve iterations, i = 0 to 11. With d = +1 when Y >= 0 and -1 otherwise:

   * X' = X + d (Y >>> i), Y' = Y - d (X >>> i)
   * U' = U - d (V >>> i), V' = V + d (U >>> i)

3. Envelope E = X >>> 3, unsigned 16-bit (at most 38,200). Phasor
   P = (U >>> 2, V >>> 2), signed 16-bit, about 16384 (cos a, sin a) for the
   angle a of x.

39797 is 4 * 16384 divided by the CORDIC gain of twelve iterations
(1.6467602), so the phasor has a magnitude of 16384. The envelope keeps the
gain and is G \|x\| / 2; thresholds are given in the same units. For x = 0 the
envelope is 0 and the phasor is whatever the iterations leave, which is
harmless since every basis term is then scaled by \|0 - T_k\| against weights
that the LMS fits.

NCO phasor (``nco``)
--------------------

The NCO phase of strobe J is phi(J) = (J * NCO_STEP) mod 2^32, with J counted
from S. Its phasor N = (cos, sin) * 16384 comes from a CORDIC in rotation
mode on the top 20 bits a = phi[31:12]:

1. Quadrant q = a[19:18]. The start vector is (X, Y) = (28141, 28141) turned
   by q quarter turns: q = 0 gives (28141, 28141), q = 1 gives
   (-28141, 28141), q = 2 gives (-28141, -28141), q = 3 gives
   (28141, -28141). The residual angle is z = a[17:0] - 131072, a signed
   20-bit value in [-pi/4, pi/4), where 2^20 is a full turn.
2. Twelve iterations, i = 0 to 11, with d = +1 when z >= 0 and -1 otherwise:
   X' = X - d (Y >>> i), Y' = Y + d (X >>> i), z' = z - d A(i), with the
   angle table A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
   326, 163, 81.
3. N = (X >>> 2, Y >>> 2), signed 16-bit. X and Y need 18 bits signed.

28141 is 39797 / sqrt(2), so the start vector lies at 45 degrees in its
quadrant and z turns it to the phase.

Threshold bank (``threshold_bank``)
-----------------------------------

For the current tap (t = 0, sample J - 8 - D) and the previous tap (t = 1,
sample J - 9 - D), and for k = 0 to K-1,

  B(t, k) = \|E(t) - T(k)\|, unsigned 16-bit,

where T(k) are the thresholds of the set that is active for the current
sample. Both taps take the thresholds of the current sample's set, so no
sample mixes two sets.

FIR bank (``fir_bank``)
-----------------------

With the complex weights W(t, k) and W_lin of the same set,

* S(t) = (sum over k of W(t, k) * B(t, k)) >>> 16, each part, at most 19 bits
* R(t) = cmul(S(t), P(t)) >>> 14, at most 20 bits, where P(1) is the phasor of
  the previous sample
* L = cmul(W_lin, x) >>> 15, at most 18 bits, with x the current sample
* Y = R(0) + R(1) + L, at most 21 bits

NCO and canceller (``nco``, ``canceller``)
------------------------------------------

* Z = cmul(Y, N) >>> 14, at most 22 bits
* out.I = sat16(rx.I - Z.I), out.Q = sat16(rx.Q - Z.Q), where sat16 clamps to
  -32768 and 32767

The widths above are bounds for phasor parts up to 16448 in magnitude, which
the CORDIC never exceeds.

Coefficient sets
================

The coefficient SRAM holds eight sets of 32 words. Set s starts at word
32 s. The layout suits every K from 3 to 6.

.. list-table::
   :header-rows: 1

   * - Word in set
     - Content
   * - 0 to K-1
     - threshold T(k), unsigned, bits 15:0 (bits 31:16 ignored)
   * - 8 to 8+K-1
     - weight W(0, k), current tap
   * - 16 to 16+K-1
     - weight W(1, k), previous tap
   * - 24
     - linear weight W_lin
   * - others
     - unused

Weights are complex, signed 16-bit parts with 15 fraction bits.

The active set is held in one of two register banks inside ``coef_store``.
A switch request names a set. ``coef_store`` reads the 3 K + 1 words of that
set into the idle bank and then makes it active at the next strobe. Every TX
sample read by the delay line carries the number of the bank that was active
at its strobe down the pipeline, and each stage reads that bank, so a switch
takes effect for whole samples. A bank is not reloaded while a sample that
uses it is still in the pipeline. A switch takes effect at most 48 core
cycles after the request reaches the branch. A switch requested before the
first strobe stays busy until it. While a switch is pending, a
further request is refused, and the branch status shows the switch as busy.

A port access to the coefficient SRAM that arrives while a set is loading
waits until the load has finished. A switch therefore sees every write that
the port acknowledged before the request, and none that came later.

Branch pipeline
===============

Pin-referenced times become register edges as follows. ``lane_deskew`` sets
its strobe register at the strobe edge E, so ``sync_strobe`` is high in the
cycle after E, and the branch registers it at E + 1. The edge S cannot carry
a strobe, since ``sysref`` is only known after it has been sampled, so the
first strobe after a new alignment is strobe 1 of multiframe 0 (J = 1), and
``sync_align`` comes with it. ``sync_frame0`` comes with strobe 0 of every
later multiframe.

Inside the branch the units talk over these signals, all on ``core_clk`` and
all reset by the branch's synchronized ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``strobe``, ``frame0``, ``align``, ``release``
     - input registers, all units
     - the ``sync_*`` inputs registered at E + 1
   * - ``reference_valid``, ``reference``
     - ``tx_delay_line``, ``cordic`` and ``fir_bank``
     - TX sample J' - D of strobe J', one pulse a strobe at a fixed number of
       cycles after ``strobe``; the previous tap's terms are kept by the
       units that use them
   * - ``sample_bank``, ``sample_set``, ``sample_enable``
     - ``coef_store`` and ``tx_delay_line``, estimate pipeline
     - the active bank, its set number and ``ctl_tx_enable``, taken at
       strobe J' and carried with ``reference``
   * - ``bank_thresholds``, ``bank_weights``
     - ``coef_store``, ``threshold_bank`` and ``fir_bank``
     - both register banks, read by the bank number that each sample carries
   * - ``phase``, ``phasor``
     - ``nco``, ``fir_bank`` and ``capture_buffer``
     - phi(J') and N(J'), aligned with the sample of strobe J'
   * - ``estimate_valid``, ``estimate``
     - ``fir_bank`` through ``nco``, ``canceller``
     - Z of strobe J', with its reference, previous reference, phase and set
   * - ``read_valid``, ``read_word``, ``read_word_valid``
     - ``elastic_buffer``, ``canceller``
     - the word read at strobe J (cycle 2), present only while released
   * - ``output_strobe``, ``output_valid``
     - ``canceller``, ``capture_buffer``
     - one pulse a strobe with the corrected sample, valid or not, and the
       tags of its estimate

The estimate of strobe J' waits in the canceller until strobe J' + 8. Its
pipeline takes fewer than 36 cycles, so it is always ready in time whatever
the pattern of four and five cycles, and the canceller pairs estimates with
strobes by counting, not by timing.

Capture and LMS update
======================

Capture buffer (``capture_buffer``)
-----------------------------------

Writing ``CAPTURE_CTRL.arm`` arms the capture. At the first strobe J0 after
that at which the corrected output is valid, the capture records 256
consecutive strobes. Entry e (e = 0 to 255) holds the reference x (TX sample J0
+ e - 8 - D) in bits 63:32 and the residual out(J0 + e) in bits 31:0. At J0 it
also latches the NCO phase phi(J0 - 8), the previous reference (TX sample J0 -
9 - D) and the set used by entry 0. If the output is invalid at any of the 256
strobes, ``invalid`` is set; if the set changes within the capture,
``set_changed`` is set. ``set_changed`` compares set numbers, so a switch to
the set in use does not set it. ``done`` rises after entry 255 is written.

LMS updater (``lms_updater``)
-----------------------------

One updater serves the four branches in turn. Writing ``LMS_CTRL.start``
starts one update of the branch, target set and step size named there:

1. Arm the branch's capture and wait for ``done``.
2. If ``invalid`` or ``set_changed`` is set, stop with ``rejected``.
3. Read the capture's latched phase phi0, previous reference and set s, and
   the thresholds and weights of set s.
4. For each entry e, with x(e) its reference, x(-1) the previous reference
   and r(e) its residual:

   * E(e), P(e) = cordic(x(e)); phasor N(e) of phase phi0 + e * NCO_STEP
   * for t = 0 and 1: Q(t) = cmul(P(e - t), N(e)) >>> 14 and
     H(t) = cmul(r(e), conj(Q(t))) >>> 14
   * for each k: A(t, k) += H(t) * \|E(e - t) - T(k)\|
   * H_lin = cmul(r(e), conj(N(e))) >>> 14 and A_lin += cmul(H_lin, conj(x(e)))

   The accumulators start at 0 and hold 48 bits. Q(t) needs 16 bits, H(t)
   and H_lin 17 bits, and each product added 33 bits, so the sums stay below
   2^40.
5. New weights: W'(t, k) = sat16(W(t, k) + (A(t, k) >>> mu)) for each part,
   and W'_lin likewise, where mu is ``LMS_CTRL.mu_shift``.
6. Write the 3K + 1 words in use of the target set (the threshold words of
   set s copied whole, and the new weights),
   then request the switch to it, and set ``done``.

The updater takes the branch, target set, step size and NCO_STEP at start,
reads the capture once for each of the 2K + 1 weights, and needs one
multiplier. While an update runs, software must not write set s or the
target set, nor arm that branch's capture. ``done`` is set when the branch
takes the switch request, and a rejected update writes nothing. There is no
time-out: an update whose capture never completes stays busy until a core
reset. The capture itself takes about 1,150 cycles. A capture taken while the
branch's estimate is disabled fits the weights to the raw RX signal; the
updater does not check for it. For mu of 47 or more, A >>> mu is 0 or -1, so a
negative sum still moves a weight by one step.

The update steps the weights along the gradient of the residual power, so with
a step suited to the signal level the residual PIM power falls over successive
updates. Near convergence, or with a step so small that the rounding of A >>>
mu dominates, one update can raise it slightly. The updater regenerates the
phase of every entry from phi0 and the step, which keeps the update right at
any NCO offset and for a capture armed at any sample.

The duration of an update follows from its schedule and from the memory
port. Every port access takes 8 cycles from one request to the next: the
updater's request register, the top's port register, the branch's request
register, three cycles in the unit (SRAM enable, macro output, read
register), the branch's answer register, and one cycle with the request low.
In a tap pass an entry takes 30 cycles. Its 24 product slots run while the
next reference is read, which is requested at slot 7, once P is no longer
needed, and arrives at slot 14. The CORDIC starts on it at slot 15, and the
next entry begins two cycles after the CORDIC's 13 cycles. The next residual
is requested at slot 17, once H has taken r, and arrives during those cycles.
In the linear pass an entry takes 37 cycles, since its reference and residual
are read one after the other (16 cycles), the NCO phasor then needs 5 more,
and the 16 product slots follow.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - each of the 2K tap passes
     - 256 x 30 + 62 + mu
   * - the linear pass
     - 256 x 37 + 38 + mu
   * - the K threshold copies
     - 8 each
   * - capture done, status read, switch request, path to ``cfg_irq``
     - 29

The pass overheads are the phase, threshold and weight accesses, the drain of
the multiplier, and the mu + 1 cycles that shift the accumulators. Counted
from the strobe edge of entry 255 to the rise of ``cfg_irq`` (with
``IRQ_ENABLE`` bit 31 set), an update with mu = 21 and no AXI traffic on the
branch's port therefore takes 56,162 core cycles at K = 3 and 71,696 at
K = 4, and 15,492 K + 9,539 + (2K + 1) mu in general. An AXI access to the
same branch can delay one updater access by up to one port access.

Lane receiver (``lane_receiver``)
=================================

The lane receiver registers the PHY word at the branch pins on ``lane_clk``.
``lane_data[31:24]`` is the earliest octet and ``lane_charisk[3]`` its
control flag. The links are JESD204B subclass 1, one lane per antenna, with
F = 4, K = 32, and the octets of a frame are I[15:8], I[7:0], Q[15:8],
Q[7:0].

Alignment has three states.

* Code group sync: the receiver waits for four consecutive words whose
  octets are all /K/ (K28.5, 0xBC with its flag).
* Initial lane alignment: the first octet after /K/ must be /R/ (K28.0,
  0x1C with its flag). Its position in the word fixes where frames start; a
  frame that straddles two words is assembled from both. The /R/ frame is
  frame 0 of the four ILAS multiframes, whose contents are not checked.
* Data: from frame 128 after /R/ the receiver delivers user data. Frames are
  counted modulo 32, and frame 0 of each multiframe is marked.

In the data state or in ILAS, a frame whose four octets are all /K/ means
that the transmitter has restarted, and the receiver returns to code group
sync. From the data state it also sets ``sync_lost``. A lane reset also
returns it there.

Character replacement is undone at the last octet of each frame. With
scrambling off, an octet flagged /F/ (K28.7, 0xFC) or /A/ (K28.3, 0x7C) is
replaced by the last octet of the previous frame as restored. The
transmitter sends /F/ where the octet equals the last octet of the previous
frame and that frame did not end in /F/, and /A/ at the end of a multiframe
where the octet equals the last octet of the previous frame. With scrambling
on (``LINK_CTRL.scramble``), a flagged /F/ or /A/ at the end of a frame
stands for the data octet 0xFC or 0x7C.

With scrambling on, user data is descrambled with the self-synchronous
polynomial 1 + x^14 + x^15: each output bit is the received bit XOR the
received bits 14 and 15 places earlier in the bit stream (octet 0 first, most
significant bit first). The history runs over every received frame, ILAS
included, so the first user frame is descrambled exactly.

A word with ``lane_valid`` low is missing. In the data state the frame count
still advances and every frame that depends on the missing word is written to
the buffer marked invalid, so every later sample keeps its place. A frame
depends on it if any of its octets, any descrambler history bit that it uses,
or the octet that restores its last octet came from the missing word; at an
octet offset other than 0 a word feeds two frames, so one missing word marks
one to three frames. Octets of a missing word never count as control
characters. In code group sync a missing word restarts the count of /K/
words.

A few further rules settle what JESD204B leaves to the receiver.

* If the first octet after code group sync is not /R/, the receiver returns
  to code group sync.
* Replacement is undone in every frame from /R/ on, ILAS included, so the
  first user frame is compared with the last ILAS frame's restored octet.
* ILAS is sent unscrambled, and its octets as sent enter the descrambler
  history.
* ILAS frames are written to the buffer with the valid bit low.
* The all-/K/ frame that ends ILAS or the data state is not written, and the
  rest of its word is dropped.
* With scrambling on, a flagged /F/ or /A/ at the last octet of a frame is
  the data octet 0xFC or 0x7C. A flagged octet elsewhere in a frame, and an
  unflagged 0xFC, are data.

Elastic buffer (``elastic_buffer``)
===================================

The buffer holds 16 words of 33 bits: the sample and a valid bit. The write
side runs on ``lane_clk`` and writes one word per lane clock from the first
ILAS frame on. Its 5-bit write pointer counts words modulo 32 and crosses to
the core in Gray code through ``sync_bit`` stages; the 5-bit read pointer
crosses back the same way. Since a multiframe is 32 words, the write pointer
has the same value q at every multiframe start, and the lane reports q to the
core as a static value while it is in the data state.

The write side stores nothing while its copy of the read pointer shows 16
words held, so it never writes an entry that the core can still read. The
write pointer still moves on with every frame.

Release and deterministic latency
---------------------------------

The release does not wait for the last lane. While ``LINK_CTRL.link_enable``
is set, ``lane_deskew`` issues a release with strobe RBD of every
multiframe, where RBD is ``LINK_CTRL.rbd`` (0 to 31). A branch that is not
released, whose lane is aligned and decodes with the scrambling setting of
``LINK_CTRL``, takes the release:

* the occupancy o = (synchronized write pointer - q) mod 32 is checked;
* if 1 <= o <= 13 the read pointer is set to q and the branch is released;
* otherwise ``lane_late`` is set and the branch waits for the next release.

A lane is aligned from the first multiframe start that the write side stores
in the data state. After a core reset, after a change of
``LINK_CTRL.scramble`` as the lane receiver sees it, and after a frame that
meets a full buffer, it is aligned again only from its next stored multiframe
start. The lane receiver takes the setting two to three lane clocks after the
register changes and reports it back to the core one lane clock after its
alignment has dropped, and the branch takes no release while the reported
setting differs from the register. So a release reads only words decoded
under the setting of the register, and a release strobe that comes earlier is
passed over without ``lane_late``.

A released branch reads one word per strobe. If the buffer is empty at a
strobe, ``underflow`` is set and the branch drops out of release. If the
write side finds the buffer full, ``overflow`` is set and the branch drops out
too. A write finds it full when there are 16 words between itself and the
read pointer as the write side sees it, two to three lane clocks late, so with
14 to 16 words really held. The frame that meets a full buffer, and each
after it while the write side sees it full, is not stored. The words already
held are read as they were written until the branch drops out, and the next
release comes no earlier than the lane's next stored multiframe start.

A released branch whose lane leaves the data state (a transmitter restart)
drops out of release at once, without ``underflow``. Clearing
``link_enable`` drops every branch out of release. A realigning SYSREF edge
leaves a released branch released, reading one word a strobe, and the latency
of the release is restored by a link restart (``link_enable`` cleared and
set).

The word read at the release is the multiframe start, and the release edge is
fixed by SYSREF and RBD, so a restart of a link with the same delays gives
the same latency, whatever cycle a synchronizer resolves on.

At every LMFC boundary B(n), ``lane_deskew`` records each lane's occupancy o
in ``ARRIVAL``. It is the same synchronized count that the release checks,
so it lags the pins. Let x be the time from the lane clock edge at which the
pin register takes the word that completes the first frame of a multiframe
to B(n), in lane words. The lane receiver writes that frame into the buffer
d lane clocks after the edge, where d = 2 when frames start at octet 0 of a
word (the frame is cut from the previous word) and d = 1 when /R/ came at
octet offset 1, 2 or 3. A write reaches ``ARRIVAL`` through the two
synchronizer stages and the occupancy register, so it counts only if it
happened more than three core cycles (2/3 of a word) before B(n). Hence

  ARRIVAL = ceil(x - d - 2/3) mod 32,

which reads 1.67 to 2.67 words below x at octet offset 0 and 0.67 to 1.67
words below x at the other offsets. The formula also holds for a lane whose
multiframe start comes after B(n), for which x is negative. On silicon the
Gray bus delay (at most 5.0 ns, 0.15 word) and a synchronizer that resolves
one cycle late (0.22 word) can lower the count by one more when a write
lands close to the sampling edge.

Software sets RBD so that (ARRIVAL + RBD) mod 32 lies between 3 and 12 for
every lane. The release at edge R = B(n) + floor(9 RBD / 2) counts the
writes made more than one core cycle before R, so it sees the writes of
floor(9 RBD / 2) + 2 more core cycles than ``ARRIVAL`` did. That is RBD plus
1/3 or 4/9 of a word, so the release sees o = (ARRIVAL + RBD) mod 32 or one
more, between 3 and 13, and is always taken. The release reads the
multiframe start at once, so the latest lane still has at least two words in
its buffer for the strobes that follow, and the earliest holds at most 13
words and still has room. Lane skew of up to six words at the pins gives
``ARRIVAL`` values at most eight apart: six for the skew, one between a lane
at octet offset 0 and one at another offset, and one for rounding and the
synchronizer. The ten values from 3 to 12 hold that spread.

The upper bound of 13 words at the release, not 16, is there because the
write side sees the read pointer about two words late and learns of the
release about three lane clocks late. A release at 14 to 16 words would
overflow or deliver overwritten words, so the branch refuses it with
``lane_late``.

Latency budget
--------------

Counted from the edge that sets the release register in ``lane_deskew``,
which is the strobe edge B(n) + floor(9 RBD / 2):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - release input register in the branch
   * - 2
     - elastic buffer read data
   * - 3
     - difference of RX sample and estimate
   * - 4
     - branch output register
   * - 5
     - east output register in ``io_staging``, which drives the pin

The corrected sample of every strobe J of a released branch leaves the pins
five cycles after its strobe edge, with ``rxout{k}_valid`` high when its
buffer word was valid. The bound is six cycles.

Resets
======

Each domain has its own active-low reset pin. ``reset_sync`` takes the pin
through two flip-flops on the domain's clock, and the domain uses the result
as a synchronous reset. Assertion is synchronized as well as release, so a
reset can never reach an SRAM enable or address flip-flop inside its setup
window, nor clear part of a multi-bit value that another domain samples.
Under ``scan_mode`` the ``reset_sync`` output follows the pin, so that
shifting never resets a chain.

In the top, the synchronized core reset does not go to the units directly. Each
unit takes a registered copy of it, placed beside the unit, so that no reset
net crosses the top in the cycle in which it acts. The LMS updater and the lane
deskew therefore enter and leave reset one core cycle after the top's
synchronizer. The register unit's copy is taken on ``cfg_clk``, since most of
its reset loads are cfg registers, and its core side takes a copy of that copy,
two or three core cycles after the synchronizer. The east output registers take
the synchronizer's output itself. Each branch synchronizes ``core_rst_n``
itself, so a branch can enter or leave reset one core cycle before or after the
top's synchronizer. A sample that the branch read before its reset may then
still leave the pins, valid, in the next cycle. The minimum lengths below still
hold with these extra cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Other domains
     - Minimum length
   * - ``core_rst_n``
     - the core domain of the top and of every branch, the static settings
       and the LMS updater; both sides of every elastic buffer
     - lane receivers keep their alignment; AXI accesses to core resources
       end as the interface specification gives ("AXI4-Lite behaviour")
     - 24 core cycles (174 ns)
   * - ``cfg_rst_n``
     - the AXI interface and the interrupt enable; with ``core_rst_n``
       asserted too, both halves of the bridge
     - the core keeps running on its static settings; a branch access that
       has reached the core completes there without a response
     - 8 cfg cycles (116 ns)
   * - ``lane_rst{k}_n``
     - lane receiver k; both sides of its elastic buffer
     - branch k drops out of release, sets no error, and outputs nothing
       valid until the next release after its lane is aligned again
     - 8 lane cycles (261 ns)

Each length covers the two-stage synchronizer of every domain that the reset
reaches plus a full cycle of the slowest such clock.

The rules behind the table:

* Registers that another domain reads keep their value through their own
  domain's reset, or are reset by the reset of the domain that reads them.
  The static settings are cfg registers, but ``core_rst_n`` clears them and
  ``cfg_rst_n`` leaves them alone.
* SRAM enables, addresses and write data, and every register that feeds them,
  take the synchronous reset only.
* A reset of either side of an elastic buffer clears both pointers, each side
  releasing in its own clock, and ``rxout{k}_valid`` stays low while either
  side is in reset or the branch is not released.
* No port accepts a transfer while the logic behind it is in reset.
* The bridge from the register unit to the branches' memory ports clears its
  cfg side (request and its fields) and its core side (answer) only while both
  resets are asserted, and both halves take that condition from the same two
  ``cfg_clk`` registers, so they clear at the same ``cfg_clk`` edges. After
  any overlap of the two resets, however they fall and rise, no request is
  pending that no access issued.

Size
====

The plan estimated a branch at about 18,000 cells and the top at about
11,000, or about 83,000 placed cells for the block. The estimate counted the
multipliers of the datapath but not their pipeline registers. A single-cycle
16 x 16 product does not fit the core period at the slow corner, so every
multiplier is built from registered 16 x 8 rows, and the canceller keeps a
queue of eight estimates with their capture tags (run record "First
full-size synthesis: K and the outline"). At K = 3, the lowest accepted value,
the branch synthesizes to about 33,100 cells (33,131 in the run record
"Third pass: the top's ECO, the mem_ack budget, antennas at the branch
edge", called the third pass below). This is the corrected size of the
branch, not a target to be worked down, and the outline below is drawn from
it.

The table splits the branch by unit. It comes from a hierarchical synthesis
of the same RTL at K = 3 with the flow's synthesis script, in which
``read_slang --keep-hierarchy`` keeps the units, ``synth -top pimc_branch``
runs without ``-flatten``, and ``stat -liberty`` on the kit's slow library
(``sg13g2_stdcell_slow_1p08V_125C.lib``) reports each unit with its
submodules. Cells are counted without synthesis buffers. The multiplier
column counts the products of the datapath arithmetic, and in parentheses the
multiply operators of the RTL that build them, one for each registered
16 x 8 row. Both CORDICs use shifts and adds only. Register arrays are the
arrays of registers declared in the unit and its submodules.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Multipliers
     - Register arrays
   * - ``lane_receiver``
     - 689
     - 116
     - 0
     - 0
   * - ``elastic_buffer``
     - 1,900
     - 635
     - 0
     - 2
   * - ``tx_delay_line``
     - 964
     - 268
     - 0
     - 0
   * - ``coef_store``
     - 1,075
     - 663
     - 0
     - 2
   * - ``cordic``
     - 3,689
     - 276
     - 0
     - 4
   * - ``threshold_bank``
     - 1,042
     - 85
     - 0
     - 0
   * - ``fir_bank``
     - 15,456
     - 1,088
     - 6 (14)
     - 10
   * - ``nco``
     - 6,690
     - 605
     - 1 (3)
     - 6
   * - ``canceller``
     - 3,187
     - 1,066
     - 0
     - 6
   * - ``capture_buffer``
     - 440
     - 158
     - 0
     - 0
   * - ``branch_memory_port``
     - 523
     - 88
     - 0
     - 0
   * - four ``reset_sync``
     - 28
     - 8
     - 0
     - 0
   * - ``pimc_branch`` own logic
     - 143
     - 47
     - 0
     - 0
   * - Total, hierarchical synthesis
     - 35,826
     - 5,103
     - 7 (17)
     - 30
   * - Flat synthesis, third pass
     - 33,056
     - 5,038
     - 7 (17)
     - 30

The FIR bank has K weight multipliers of two rows each, a product pair of two
rows for the linear term and two of three rows for the rotations. The NCO has
one product pair of three rows for Z. The largest register arrays are the
elastic buffer's 16 words, the canceller's queue (six arrays of eight
entries) and the coefficient store's two banks of 3K + 1 words.

The hierarchical run keeps each unit's constant inputs and its own copies of
the sample timing registers, which the flat synthesis removes or merges
across the unit boundaries (the threshold bank's stage and bank registers
repeat the FIR bank's, for example). Its total is therefore 2,770 cells (8%)
and 65 flip-flops above the flat synthesis. The FIR bank and the NCO hold 62%
of the cells.

For the whole block, the top's own logic synthesizes to 13,060 cells against
the estimated 11,000. The sign-off of the top in the third pass counts
145,105 cells over both levels, buffers and ties aside, against the
estimated 83,000. The placed figures count every cell but fill, so they
include the buffers and hold cells that the flow adds.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Buffers and ties aside
     - Placed
   * - ``pimc_branch``, each of four
     - 33,131
     - 33,054
     - 40,629
   * - ``pimc_top``, own cells
     - 13,060
     - 12,889
     - 17,664
   * - Block
     - 145,584
     - 145,105
     - 180,180

Floorplan
=========

The data runs west to east and the floorplan follows it. The four branches
are horizontal strips stacked from north to south on the west side of the
die, each in orientation R0. The top's own logic is a column on the east
side, below the 450 x 450 um keep-out of the RF synthesizer PLL at the
north-east corner. A 30 um margin along the west edge holds the TX reference
port buffers, and 20 um margins along the north and south edges hold the
top's other port buffers and routes. Channels between strips are at most
30 um.

Inside a strip the three SRAMs sit in a row along the north edge in R0, with
their pins facing south into the logic: from west to east the TX delay line,
the coefficient sets and the capture buffer. The CORDIC, threshold bank and
FIR bank follow eastward below them, and the east end of the strip holds the
lane receiver, the elastic buffer, the canceller and the memory port. Every
branch pin except the TX reference is on the east edge, facing the top
column.

Outline
-------

The outline was derived once, from the synthesis of the layout that was
signed off (K = 3, third pass). The floorplan settings of both levels now
carry it as fixed dimensions, so that a later synthesis or an ECO never moves
it.

The branch core holds the synthesized cells and the three SRAMs at 52%
utilization. Scan replacement comes after the floorplan, so each flip-flop
counts at the area of its scan twin (``sg13g2_sdfrbpq_1`` for
``sg13g2_dfrbpq_1``). The synthesis summary of the third pass gives 33,056
cells without buffers, 508,713 um2 of cell area and 5,038 flip-flops, and
scan adds 73,128 um2. The floorplan also counts the 75 synthesis buffers and
takes each cell's size from the LEF, which makes 582,413 um2 in its log.

The strip takes its shape from the top. Four strips of die height h, three
30 um channels and the 20 um north and south margins make the top's height,
and 3:2 makes its width. A strip is that width less the 30 um west margin
and a 600 um east column, which is 1.5 (130 + 4 h) - 630 = 6 h - 435 um.
With core margins of 4.80 um in x and 3.78 um in y, the core is
(6 h - 444.60) by (h - 7.56) um, and we solve for the h that gives the core
area. The core height is then rounded up to whole rows of 3.78 um and the
core width to whole sites of 0.48 um.

The top stacks the strips from the south on the row grid. The lowest strip
sits at the first row above the 20 um margin, and each next strip at the last
row within 30 um above the one below it. A strip is exactly 143 rows high and
30 um is 7.94 rows, so every channel is 7 rows, 26.46 um. The die height is
the top strip's north edge plus 20 um, rounded up to a row, and the width is
1.5 times the height, rounded up to a site. The east column takes what the
strips leave. At 595.68 um it is 4.32 um under the 600 um of the solve,
mostly because the row grid made the top 3.89 um lower than the solve
assumed. The 450 x 450 um keep-out lies inside the column at the north-east
corner and leaves a corridor of 145.68 um west of it for the lanes.

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
     - Result
   * - Cell area with scan
     - 508,713 + 73,128 + 572 (buffers, LEF sizes)
     - 582,413 um2
   * - SRAMs
     - two 256x32 and one 256x64
     - 192,158 um2
   * - Core area at 52%
     - (582,413 + 192,158) / 0.52
     - 1,489,560 um2
   * - Strip die height
     - (6 h - 444.60) (h - 7.56) = 1,489,560
     - h = 540.20 um
   * - Core height
     - 532.64 um, up to 141 rows of 3.78 um
     - 532.98 um
   * - Core width
     - 1,489,560 / 532.98 = 2794.78 um, up to 5,823 sites of 0.48 um
     - 2795.04 um
   * - Branch die
     - core plus 2 x 4.80 um and 2 x 3.78 um
     - 2804.64 x 540.54 um
   * - Start utilization
     - 774,571 / (2795.04 x 532.98)
     - 52.0%
   * - Strip positions, south to north
     - 22.68 um, then y + 540.54 + 30 down to a row
     - 22.68, 589.68, 1156.68, 1723.68 um
   * - Channels
     - 589.68 - 563.22
     - 26.46 um
   * - Top die height
     - 1723.68 + 540.54 + 20 = 2284.22 um, up to 605 rows
     - 2286.90 um
   * - Top die width
     - 1.5 x 2286.90 = 3430.35 um, up to a site
     - 3430.56 um
   * - East column
     - 3430.56 - 30.24 - 2804.64
     - 595.68 um
   * - Keep-out
     - north-east corner
     - 450 x 450 um

On the grid the west margin is 30.24 um and the north and south margins
22.68 um. The branch floorplan prints its start utilization, and
``scripts/check_floorplan.tcl`` reports it against 52% and fails when it is
more than one point away. The third pass read 52.0% at the start and 58.5%
routed. A change that moves the start utilization further than that needs a
new derivation.

Clock trees
===========

The longest core clock path runs from the pin at the south of the east column
up the column and then through a branch to the west end of its strip. The
5.1 ns insertion limit is split into at most 2.0 ns from the port to each
branch pin and at most 2.3 ns inside the branch, with the top's own registers
balanced to the mean arrival inside the branches so that the whole block stays
within 0.8 ns of skew. The tree builder balances a branch's clock pin only
to the earliest and latest register that the branch's view gives, so each
branch's view stage also writes its registers' mean arrival per corner
beside the view, and the top delays each branch clock pin until that mean,
counted from the pin, sits 0.1 ns before the median of the top's own
registers. Each lane clock gets at most 2.0 ns in the corridor
and 1.5 ns inside the branch, against 4.6 ns, and its tree spans only the
lane receiver and the write side of the elastic buffer.

Clock gates
-----------

A branch takes one sample every four core cycles, and most registers load
once a sample. Registers that load under one enable, most often a pipeline
stage's valid, are clocked through a ``clock_gate`` with that enable, and the
gate's test enable is ``scan_en``, so that the chains shift through it. The
RTL instantiates the gates of the coefficient banks, the canceller's queue
and the capture and delay-line registers. Synthesis adds one for every other
enable that loads eight flip-flops or more, in place of the enable's
feedback mux; a register whose synchronous reset overrides its enable keeps
the mux. Where a gate's registers spread over more than 300 um, the clock
tree stage gives each further 300 um a copy of the gate at the centre of its
registers, so that no gated tree runs the length of a strip. The gates hang
on the tree in clusters of up to eight within 150 um in the branch, and the
leaves of the tree are sized for their load. A register that is clocked in
every cycle but holds its value (the static settings) loads only when its
input differs from it, under a gate of its own.

The tree builder makes the tree below each gate apart and hangs the gate on
its parent like a register, so that a gate's registers come a gate and a
subtree after the registers beside it, or, where its balancer takes the
gate higher, well before them. After the tree, each gate's registers are
brought to the median arrival of the ungated registers at slow, less what
the routed wires add to a gated tree against the rest (0.12 ns in the
branch): a late gate moves to an earlier node of the ungated tree near it,
an early gate and an early leaf of the ungated tree get buffers at their
clock input. The top's east port registers, which load with their branch's
valid, come to the other port registers' arrival this way.

Port budgets
------------

The core and cfg port budgets (TX reference 3.3 ns in, corrected RX 3.6 ns
out, AXI 6.5 ns, SYSREF 3.3 ns) count from the mean clock arrival at the
block's registers, not from the clock pin. The chip's clock tree must
therefore deliver ``core_clk`` to the DFE and the CPRI framer with the same
insertion that the block's tree has, which the integration notes give per
corner. The lane budgets count from the lane clock edge at the pin, since the
PHY forwards data and clock together.

Power
=====

The branch has Metal1 rails, TopMetal1 vertical straps that are its supply
pins, and Metal5 horizontal stripes over the SRAMs that cross their supply pins
on Metal4. Over the standard cells the Metal5 stripes would run along the
Metal1 rails, where the grid generator cannot place their vias, so the rails
there reach TopMetal1 directly. The top has TopMetal1 vertical and TopMetal2
horizontal straps, with TopMetal2 as chip power, and joins each branch's
TopMetal1 pins from TopMetal2. TopMetal2 lines wider than 5 um keep 5 um of
space where they run side by side for more than 50 um (the kit's rule TM2.bR).
The static IR-drop limit of 3% per rail is shared between the levels, 1.5%
each, since their drops add.

Scan
====

Every flip-flop is a scan flip-flop. Chains stay inside one clock domain, so no
lockup latches are needed; no chain is longer than 1,024 flip-flops or ends on
a synchronizer's first stage. A branch has five core chains and one lane chain
with their own ports (the first full-size synthesis has about 4,500 core
flip-flops a branch, which four chains of 1,024 cannot hold), and the top
brings each to its own pins next to three core chains and one cfg chain of its
own. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
