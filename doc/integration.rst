===============================
Bitternut-TRN integration notes
===============================

``trn_top`` is placed on the HBM4 base die as one hard block of 900 x 225 um,
with its long bottom edge on the PHY. It contains four hardened copies of the
channel partition ``trn_channel`` (``u_channel0`` to ``u_channel3``, channel 0
at the left) in a row along that edge, and above them the management
interface, the sweep sequencer, the centering engine and the two result
SRAMs. The PHY data of the four channels, the burst-request stream, the
settings stream, ``clk`` and ``rst_n`` cross the bottom edge. The management
stream and the scan ports cross the top edge.

What the block does, and what is seen at its ports and registers, is given
in the specification and in the interface notes. Here we give what is needed
to place the block, connect it and time it on the chip.

Hand-off
========

``make handoff`` writes the views of each level and revision into
``build/handoff/<revision>/<level>/``, with ``<revision>`` being ``base`` or
``eco`` and ``<level>`` being ``trn_top`` or ``trn_channel``
(``make handoff-base`` and ``make handoff-eco`` write one revision). The
views of ``trn_top`` are the ones to place. The views of ``trn_channel`` are
given for reference and for flat timing of the chip.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.odb``
     - final OpenROAD database
   * - ``<level>.gds``
     - final layout (the GDS of ``trn_top`` holds the layouts of the four
       partitions)
   * - ``<level>.lef``
     - abstract with outline, pins, supply pins and obstructions
   * - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - timing models for SS, FF and TT, one corner each, each written in a
       session of its own
   * - ``<level>.v``
     - final netlist
   * - ``<level>.spef``
     - extracted parasitics of the nets of the level. The kit's extraction
       rules have one RC corner, which serves SS, TT and FF, so there is one
       SPEF a level
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the modes ``func`` and ``shift``, written out flat
       (the ECO revision's with its 10 ps hold uncertainty)
   * - ``<level>_pins.csv``
     - pin order: each signal pin's edge, index along the edge, layer and
       centre, written from the layout by ``scripts/pin_order.tcl``; the
       hand-off fails where it differs from the committed
       ``doc/pins/<level>.csv``

The views of each level come from its routed repair result (variant
``repair``), its last layout; the partition's abstract and models are the
views that the top is built with. These are the variants that ``make
signoff`` judges. The ECO revision (variant ``eco``, eco/eco.mk) has views
of its own, written the same way. The figures in this note are those of
the layout that the scripts of commit 071e327 built, whose partition ended
on its third patch round (``patch3``) and whose top on that round finished
again with the partition's last views (``final``); the scripts of this
commit replace those rounds and have not yet built a top. The slow corner
is SS at 0.63 V and 100 C.

The timing models are written with the clock trees propagated on the
extracted parasitics, so their arcs count from the clock pins. ``scan_en``
and ``test_mode`` are left free in the models, which therefore carry the arcs
of both modes. The parasitics of the top do not include the nets inside the
partitions. For flat timing, the partition netlist and its SPEF are read for
each of the four copies, as the project's flat timing check does
(runs/project_checks.rst, run 2).

The SRAM macros (fakeram_256x64 in the partition, fakeram_256x128 in the top)
have a typical timing view only, which stands in at all corners. Figures on
paths through them are therefore estimates, in these models and in the run
records. The constraints give the SRAM instances a derate of 10% in place of
the 5% of other cells to cover this.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``trn_top``
     - 900 x 225
     - 1.08, 1.35 to 898.92, 223.56
   * - ``trn_channel``
     - 210 x 105
     - 1.08, 1.35 to 208.92, 103.68

Signal pins are placed on the bottom and top edges only, on M3 and M5. The
LEF gives their exact places.

.. list-table:: Pins of ``trn_top``
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layer
   * - ``phy_rdata[2303:0]``
     - bottom
     - straight below the partition pin that each bit feeds. Channel ``c``
       uses bits ``576c+575:576c``, and lane ``L`` of a channel has a slot of
       2.92 um, lane 0 at the left
     - M3
   * - ``phy_wdata[2303:0]``
     - bottom
     - as ``phy_rdata``, offset by half a pin pitch
     - M5
   * - ``cmd_*``, ``clk``, ``rst_n``, ``phy_reg_*``
     - bottom
     - in the middle channel between ``u_channel1`` and ``u_channel2``, in
       that order from the left
     - M3 and M5 in turn
   * - ``mgmt_clk``, ``mgmt_rst_n``, ``mgmt_req_*``, ``mgmt_rsp_*``
     - top
     - within 20 um of the middle of the edge
     - M3 and M5 in turn
   * - ``scan_en``, ``test_mode``
     - top
     - 25 to 35 um right of the middle
     - M3 and M5 in turn
   * - ``scan_in``, ``scan_out`` bits ``10c`` to ``10c+9``
     - top
     - within 5 um of the middle of partition ``c``
     - M3 and M5 in turn
   * - ``scan_in``, ``scan_out`` bits 40 to 45
     - top
     - next to the ends of their chains, as the flow placed them
     - M3 and M5 in turn

Partitions in the top
---------------------

For reference, the top places its partitions as follows (specification,
section Floorplan):

* The four partitions stand in a row in orientation R0, 4.59 um above the
  bottom edge, 9.888 um apart (runs/project_checks.rst, layout figures),
  with about 15 um at each side.
* Below them a strip of four rows holds the buffers of the PHY ports, each
  next to its pin. The result SRAMs sit at the right end of the band above
  the partitions.
* The partition has its PHY pins on its bottom edge, in the lane slots
  described above (read bits on M3, write bits on M5). Its other pins
  (``clk``, ``rst_n``, ``scan_*``, ``cfg_*``, ``pt_*``, ``map_*``) are on its
  back edge, in the channels between its SRAM pairs.
* Every signal between the top and a partition is registered on both sides,
  next to the pins, and each side has half the cycle (500 ps). The partition
  uses the PHY budgets of the top unchanged.
* Bit 31 of ``cfg_rdata`` is constant 0 in the partition netlist, and the
  constraints of the top hold it at 0 by case analysis.

Power and routing layers
========================

Both levels have one supply pair, ``VDD`` and ``VSS``, in one voltage
domain.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``trn_channel``
     - ``trn_top``
   * - M1, M2
     - rails, 0.018 um wide, 0.54 um pitch
     - as the partition
   * - M5
     - straps, 0.12 um wide, 2.16 um pitch, also across the SRAMs (whose
       supply pins are on M4)
     - as the partition
   * - M6
     - straps, 0.288 um wide, 4.32 um pitch, which are the supply pins of
       the partition
     - as the partition
   * - M7
     - none
     - straps, 0.544 um wide, 5.4 um apart for each net, across the whole
       top and the partitions, which are the supply pins of the top

The M7 straps of the top meet the M6 straps of the partitions and of the top
through V6 cuts at a pitch of 0.078 um (the default pitch breaks the 45 nm
cut spacing of the kit). The chip grid must connect to the M7 straps from
above.

Signals are routed on M2 to M6 in the partition and on M2 to M7 in the top.
The partition abstract blocks each layer that the partition uses, so the top
crosses the partitions on M7 only. The top uses M7 for signals and for its
supply straps. Chip routing across the block must therefore stay above M7.

Static IR drop is at most 3% of 0.63 V (18.9 mV) per rail, shared as 1%
(6.3 mV) inside a partition and 2% (12.6 mV) in the top, because the drops of
the two levels add. Each SRAM counts with 4 mW. The two shares take the whole
3%. The drop in the chip grid above the M7 straps is therefore outside it
and must be budgeted by the chip.

.. list-table:: Measured supply figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop, partition (limit 1%)
     - 0.400% on VSS, 0.265% on VDD
     - runs/channel_signoff.rst, ECO run 6
   * - static IR drop, top (limit 2%)
     - 1.10% on VDD, 1.03% on VSS
     - runs/top_routed.rst, patch run 3
   * - power, partition
     - 67.29 mW at TT on the workload, 61.37 mW of it in the SRAMs
     - runs/channel_signoff.rst, ECO run 6
   * - power, top
     - 288.3 mW
     - runs/top_routed.rst, patch run 3

These runs judged the variants before the hand-off (the partition after its
ECO stage, the top after its second patch round).

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 1.0 ns, from the PHY (8.0 Gb/s deserialized 1:8)
     - 10 ns
     - all core logic at both levels
   * - ``mgmt_clk``
     - 5.0 ns
     - 10 ns
     - management stream side of the two FIFOs and the framing logic

``clk`` and ``mgmt_clk`` are asynchronous and have no common period. Both
levels are constrained with 30 ps of setup and 5 ps of hold uncertainty, 5%
on-chip variation (derates of 0.95 early and 1.05 late on cells and nets), a
transition limit of 150 ps and a limit of 80 ps on clock paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - mission mode
   * - ``shift``
     - 1
     - 1
     - scan shift, in which the flops take their scan inputs, the clock
       gates are open and the resets bypass their synchronizers

``scan_en`` and ``test_mode`` are held by case analysis in both modes, and
must be static while the block runs. Only these two modes are constrained.
The partition has ``scan_en`` but no ``test_mode``.

Inside the top the partitions get their clock from matched branches, and
the registers of the top are balanced to the arrival at the registers of the
partitions, so that both levels share one mean arrival (specification,
section Clock tree).

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset``, two flops
     - 100 ns (100 ``clk`` cycles)
   * - ``mgmt_rst_n``
     - ``mgmt_clk``
     - ``u_mgmt_reset``, two flops
     - 100 ns (20 ``mgmt_clk`` cycles)

Both resets are asynchronous and active low. Assertion and release both pass
the synchronizer, and in ``test_mode`` the synchronizers are bypassed. Each
reset must be held low for at least 100 ns with both clocks running. The
specification (section Resets) derives this figure and says what each reset
does alone. The PHY command path is expected to be reset together with
``rst_n``. Each partition takes its ``rst_n`` from a flop of the top, so it
is a synchronous input at the partition.

In ``func`` each reset port is bounded to the first stage of its synchronizer
by ``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency``, and the hold
check on that path is cut. In ``shift`` the reset ports are tester inputs
with 300 ps outside, timed against the 10 ns clocks.

Clock-domain crossing
=====================

The only crossing between ``clk`` and ``mgmt_clk`` lies in the management
interface. It consists of two asynchronous FIFOs of 16 words with Gray-coded
pointers, each bit synchronized by two flops, and a reset indication of each
domain synchronized into the other.

The constraints bound all paths from a register of one clock to the first
stage of a synchronizer, or to a FIFO read register, of the other clock by
``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency``, and cut the hold
check on the same paths. This holds in both directions. The bound keeps the
bits of a pointer within one ``clk`` cycle of each other. A FIFO word is read
only after its pointer has passed the synchronizer, so its path to the read
register gets the same bound. The hand-off SDC carries these bounds. The
Gray property of both pointers is proved by ``make check-gray``.

Port timing
===========

Each input is assumed to be driven by a BUFx4_ASAP7_75t_R, and each output
to drive 3 fF, at both levels. These stand for the PHY retiming flops and
the command and register interfaces, which are expected within a few
micrometres of the block edge. A longer wire or a weaker driver on the chip
uses up part of the budgets below.

The budgets count from the mean clock arrival at the registers of the level,
not from the clock pin. The constraints give each port delay against the
clock pin of the register whose arrival lies nearest that mean
(``-reference_pin``), chosen on the routed layout. The insertion delay of the
tree thus cancels, and only the spread of arrivals must be held. The chip
must time the PHY side against the same reference. In the routed top the
mean ``clk`` arrival over all registers was 609.1 ps after the pin at SS in
``func`` mode (runs/channel_clock.rst, The band at the top, measured on the
fourth patch round of the top with the partition after its ECO stage).

.. list-table:: Budgets of ``trn_top``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, inputs (min, max)
     - Outside, outputs (min, max)
   * - ``phy_rdata``
     - ``clk``
     - 60 ps, 650 ps
     -
   * - ``phy_wdata``
     - ``clk``
     -
     - 0, 650 ps
   * - ``cmd_ready``, ``phy_reg_ready``
     - ``clk``
     - 0, 450 ps
     -
   * - ``cmd_valid``, ``cmd_data``, ``phy_reg_valid``, ``phy_reg_data``
     - ``clk``
     -
     - 0, 450 ps
   * - ``mgmt_req_valid``, ``mgmt_req_data``, ``mgmt_rsp_ready``
     - ``mgmt_clk``
     - 0, 2.0 ns
     -
   * - ``mgmt_req_ready``, ``mgmt_rsp_valid``, ``mgmt_rsp_data``
     - ``mgmt_clk``
     -
     - 0, 2.0 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 44
     - ``clk``
     - 0, 300 ps
     - 0, 300 ps
   * - ``scan_in``, ``scan_out`` bit 45
     - ``mgmt_clk``
     - 0, 300 ps
     - 0, 300 ps
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 (held by case analysis)
     -

``shift`` keeps the same budgets at its 10 ns clocks. The resets are covered
under `Resets`_. The specification (section Timing budgets) gives what each
budget leaves inside the block. ``cmd_data[13:8]`` and
``phy_reg_data[20:11]`` are 0 by their formats and are constant outputs.

The port registers of the partitions (the first register of each
``phy_rdata`` bit and the last register of each ``phy_wdata`` bit, 1,152 in
a partition) must be clocked within 30 ps of the mean arrival over all
registers, in each mode (specification, section Timing budgets). The
project's flat timing check (``make check-flat-timing``) judges this window
across both levels.

Scan
====

Full scan uses mux-D scan flops in separate chains for each clock domain,
shifted at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Run
   * - 0 to 39 (``10c`` to ``10c+9`` in partition ``c``)
     - ``clk``
     - 519 or 520
     - runs/channel_routed.rst
   * - 40 to 44
     - ``clk``
     - 804 or 805
     - runs/top_routed.rst, run 4
   * - 45
     - ``mgmt_clk``
     - 673
     - runs/top_routed.rst, run 4

The chains of each partition leave it on its back edge and reach dedicated
ports of the top. No chain ends on the first stage of a synchronizer. The
scan shift simulation through all chains passes at both levels
(runs/project_checks.rst, run 9).

In mission mode ``scan_en`` and ``test_mode`` must be held low. Sign-off
compares the netlist with the RTL with both held low, because the scan flops
are mapped with their scan inputs tied low and are connected and stitched
after the floorplan.

What the integrator must respect
================================

* Place ``trn_top`` with its bottom edge on the PHY. The PHY data pins are on
  that edge below the partitions, in channel and lane order.
* Keep the PHY retiming flops and the command and register interfaces close
  to the pins, so that the assumed driver (BUFx4_ASAP7_75t_R) and load
  (3 fF) hold.
* Time the PHY interfaces against the mean clock arrival at the registers of
  the block, as described under `Port timing`_.
* Hold ``scan_en`` and ``test_mode`` low in mission mode.
* Hold each reset low for at least 100 ns with both clocks running, and reset
  the PHY command path with ``rst_n``.
* Connect ``VDD`` and ``VSS`` to the M7 straps from above, and budget the
  drop of the chip grid apart from the 3% that the block takes.
* Route across the block above M7 only.
* Use the GDS of the top as delivered, since it contains the partitions. The
  partition views serve flat timing and reference.
* Drive the management stream by the rules of the specification (section
  Management stream). In particular, the host must accept responses while it
  sends requests, and must start again with a header after a reset.

What is open
============

The design is signed off when one ``make signoff`` run from a clean
checkout passes at both levels and ``signoff/pending`` is empty. The README
table gives the current state. The points that concern integration are
these:

* The variants ``patch3`` and ``final`` of commit 071e327 were built by the
  steps of that commit's ``make signoff`` in a fresh clone
  (runs/clean_signoff.rst). The
  partition's whole sign-off run passes, and so do the project's checks
  (runs/project_checks.rst, run 11). The top's whole run passed every
  design group and failed ``record``, whose file held the earlier
  layout's setup slack. The file is renewed, and the top's whole run has
  not been made again. A repeat of that rebuild has not been
  run. Figures in this document that name runs of the earlier,
  stage-by-stage chain describe that chain's layout.
* The margins of flat timing are thin: hold +1.2 ps at SS and +1.7 ps at
  FF at the top's own registers, setup +4.9 ps at SS, and the
  port-register window keeps 3.4 ps at its lower edge in ``shift`` mode
  and 3.8 ps at its upper edge in ``func`` mode (runs/project_checks.rst,
  run 11). A change of the clock arrival at the partitions on the chip
  side of the ``clk`` pin does not move these, but any change inside the
  block does.
* The ECO to 10 ps of hold uncertainty and a transition limit of 100 ps is
  not yet made. The views handed off carry 5 ps and 150 ps.
* Figures on paths through the SRAMs rest on their typical-only timing views
  and are estimates.
