=================
Integration notes
=================

Seaway-PIMC is delivered as the hardened top ``pimc_top``, which contains four
copies of the hardened branch ``pimc_branch``. These notes give what the chip
must provide at the block's pins and what comes with the block.

Clocks
======

``core_clk`` comes from the chip synthesizer at 138.24 MHz. ``cfg_clk`` is
``core_clk`` divided by 2 in the chip divider, and the block times every path
between the two as a single-cycle path of one core period with their rising
edges aligned at the pins. The chip must hold each ``cfg_clk`` rising edge
within 0.1 ns of the ``core_clk`` rising edge that it was divided from, at
the block pins and at every corner. The constraints cover that window with
extra uncertainty on the paths between the two clocks.

The lane clocks come from the PHY's clock recovery and are asynchronous to
every other clock. Each lane's clock and data run together from the PHY to
the block's north edge, since the lane budgets count from the lane clock edge
at the pin (data changes 2.0 to 14.0 ns after it).

Port timing
===========

The budgets of the TX reference (3.3 ns in), the corrected RX (3.6 ns out),
the AXI4-Lite bus (6.5 ns in and out) and SYSREF (3.3 ns in) count from the
mean arrival of the block's clock at its registers, not from the clock pin.
The chip's clock tree must therefore clock the DFE, the CPRI framer and the
register bus master with the same insertion delay as the block's own tree.
The routed block's mean ``core_clk`` arrival at its own top-level registers
is 3.14 ns at the slow corner, 1.97 ns at the typical and 1.34 ns at the
fast one, and ``cfg_clk``'s is 3.23, 2.01 and 1.35 ns (the sign-off run of
the third pass). The top's registers are balanced to the branches' own:
across both levels the core registers' arrivals spread by 0.50 ns at slow.

Resets and SYSREF
=================

Every reset pin is active low and may be asserted and released at any time.
Each must be held for its minimum length (``core_rst_n`` 24 core cycles,
``cfg_rst_n`` 8 cfg cycles, ``lane_rst{k}_n`` 8 lane cycles) with its clock
running, since assertion is synchronized as well as release. SYSREF is
sampled on ``core_clk``. Its period must be a multiple of 144 core cycles.
A single pulse also serves.

Views
=====

``make branch`` and ``make top`` write, for each level under
``build/LEVEL/``, the GDS (``final.gds``) and in ``views/`` an abstract LEF,
a Liberty timing view and a SPEF for the slow, typical and fast corners
(each written in a session of its own), the functional SDC each view was
made with, and the netlist. Each Liberty view is timed on its corner's
extracted SPEF, so its pin loads and clock tree paths include the block's
wires; every input of the branch goes first to a port buffer beside its pin.
The views' setup and hold figures at an input are single values, taken at a
sharp edge: the top keeps its slews under 0.75 ns, and the chip should keep
those at the block's own inputs as short.

Antenna protection. The abstract LEFs carry no antenna values. Each branch
input goes first to an ``sg13g2_buf_8`` port buffer, which has four times
the gate area of ``sg13g2_buf_1`` and so a quarter of its antenna ratio for
the same wire, with a diode beside it; the top has a diode beside each gate
that a branch drives, the gates that its later repairs bring in included. A
chip that routes to the top's pins with long wires should put its own
diodes beside them.
