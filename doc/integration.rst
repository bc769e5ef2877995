Kildare-FDU integration notes
=============================

``fdu`` is one flat hard block with nine SRAMs inside. You place it once on each beamformer chip,
between the channelizer on its west side and the partial-beam link on its east side. This page gives
what the chip needs to connect, constrain and power it. The Kildare-FDU interface gives the
behaviour at the ports.

Clocks and resets
-----------------

The block is timed in three modes. ``func`` is the function of the 120 MHz part, with ``core_clk`` at
8.333 ns. ``func133`` is the function of the 133 MHz speed grade, with ``core_clk`` at 7.5 ns, and is
otherwise the same as ``func``. ``shift`` is scan shift at 50 MHz on both clocks. Time the chip in
the functional mode of its grade and in ``shift``.

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - ``func``, 120 MHz part
     - ``func133``, 133 MHz grade
     - ``shift``, scan shift
   * - ``core_clk``
     - the digitizer's clock divided by 16, from the chip's clock pad next to the north-east corner
     - 8.333 ns
     - 7.5 ns
     - 20 ns
   * - ``out_clk``
     - the downstream link
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 20 ns
   * - ``core_rst_n``, ``out_rst_n``
     - the chip's reset controller
     - active low, asynchronous assertion, at least 40 ns low
     - as in ``func``
     -

Both clock ports expect the drive of an ``sg13g2_buf_8``. The block's own trees start at the ports and
reach every register and macro clock pin within 2.7 ns of insertion delay and 0.6 ns of skew. Each
reset is released inside the block through a two-flop synchronizer in its own domain, so the chip
needs no release timing of its own. In ``test_mode`` the synchronizers are bypassed.

Port timing
-----------

Every port other than a clock is driven by, or loads, the equivalent of an ``sg13g2_buf_2`` and 15 fF
in a neighbouring block. The delays below are outside the block, counted from the mean clock arrival
at the block's registers, so the chip's clock tree must deliver the same clock phase to the
neighbouring blocks' port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``elem_data``, ``elem_valid``, ``elem_last``
     - ``core_clk``
     - 3.75 ns
     -
   * - ``elem_ready``
     - ``core_clk``
     -
     - 4.2 ns
   * - ``frame_sync``
     - ``core_clk``
     - 4.5 ns
     -
   * - ``beam_data``, ``beam_valid``, ``beam_last``
     - ``out_clk``
     -
     - 4.0 ns
   * - ``beam_ready``
     - ``out_clk``
     - 4.0 ns
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``out_clk``
     - 4.0 ns
     - 4.0 ns

The delays are the same in ns in ``func`` and ``func133``. At 7.5 ns the neighbouring blocks keep the
same time outside the block, and the block's own share of each port path is 0.833 ns shorter.

``test_mode`` is static. ``scan_en`` is low in function and high while shifting. The constraints for
each mode are ``constraints/fdu_func.sdc``, ``constraints/fdu_func133.sdc`` and
``constraints/fdu_shift.sdc``, and each revision's hand-off views carry them resolved on its layout.

Pins
----

The element stream is on the west edge, centred. The beam stream and ``out_clk`` with ``out_rst_n``
are on the east edge, centred. ``frame_sync`` is on the north edge, and ``core_clk`` with
``core_rst_n`` on the north edge at its east end. The test ports are on the south edge. Pins on the west and east edges are on
Metal3 and pins on the north and south edges on Metal2, at a pitch of 4 um.

Power
-----

The block's supply pins are vertical TopMetal1 straps, ``VDD`` and ``VSS``, across the whole block.
The chip connects them from horizontal TopMetal2, which the block leaves free. Inside, horizontal
Metal5 straps carry the supply over the rows and the SRAMs, whose Metal4 supply pins they cross, and
Metal1 rails follow the rows. Signals stay on Metal1 to Metal5. The block's own static drop is at most
3% on each rail at the sustained workload's power, and the chip's grid drop comes on top of it.
On that workload, at the typical corner in ``func`` mode, the block draws 54.1 mW (release 1.4's
base, runs 031 and 032). Power is judged at 120 MHz in ``func`` only; the 133 MHz grade draws
more in proportion to its clock, and no figure for it is given.

Configuration after power-up
----------------------------

The weight memories have no reset. After power-up the source sends a null packet, then writes every
weight that a frame uses, then the delay and fringe settings, and then the sample frames. Frames may
follow without a gap.

Revisions and masks
-------------------

The base and the ECO revision share every front-end layer. The ECO is a metal-only change on the
base's spare cells, so you can send the base to masks first and take the ECO later on new metal
and via masks alone. A KLayout XOR of the ECO's GDS against the base's, layer by layer
(``make eco-xor`` in run 032), finds these mask layers different:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - 8, 10, 30, 50, 67 (drawing)
   * - Via1, Via2, Via3, Via4
     - 19, 29, 49, 66 (drawing)

No other layer differs. TopMetal1, TopMetal2 and their vias are unchanged, and so are the block's
pins, outline and constraints. ``make eco-xor-selftest`` shows the XOR failing on a copy of the
base with one cell moved by 0.48 um. The two revisions' LEF files differ only in the antenna figures
of ``scan_en``, whose net the ECO's rewrite read also loads: its gate area and its partial metal and
cut areas are larger in the ECO revision (run 032). Both revisions' port timing and pins are the
same, so the chip's own views need no change beyond the new models, netlist and LEF, and the
chip's antenna check of the ``scan_en`` net is to be run again with the ECO revision's LEF.

The base keeps 99 islands of spare cells for later changes: NAND, NOR, AOI, OAI, XOR, XNOR,
multiplexer, inverter and buffer cells, a delay cell, a scan flop on the core reset and two antenna
diodes in each, and island 21 holds a sixth tie cell. The ECO of release 1.4 uses 49 of their 2,377
cells, and three of their diodes for antennas. ``make check-spares`` lists each island's
place, and the plan's Spare cells section says how a change connects them.

Hand-off views
--------------

Each revision reaches the chip as the views below. ``make handoff`` writes the base revision's views
to ``build/handoff/base`` from the final database, DEF and GDS that ``make gds`` builds.
``make handoff REVISION=eco`` writes the ECO revision's views to ``build/handoff/eco`` from the
ECO's final files, which have the same names. A view is rebuilt
only when the content of its inputs changes, and building the views never starts a flow stage.
Each revision has the ``func``, ``func133`` and ``shift`` constraints and models, 19 views in all.
The figures for the views and for the checks below are from release 1.4's views, as run 032 built
them from a clean clone of commit 6beb056.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``fdu.gds``
     - the routed block with the layouts of its cells and SRAMs, as streamed by the flow
     - the chip's layout, DRC and LVS
   * - ``fdu.lef``
     - the outline, the pins with their antenna areas, and a blockage over the whole block on each
       layer from Metal1 to TopMetal1
     - placement and routing of the chip
   * - ``fdu.v``
     - the flat netlist without supplies
     - simulation, and timing with the SPEF
   * - ``fdu_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell
     - LVS and simulation with supplies
   * - ``fdu_func.sdc``, ``fdu_func133.sdc``, ``fdu_shift.sdc``
     - the constraints of each mode, resolved on the layout
     - timing the block's netlist, alone or flat in the chip
   * - ``fdu_MODE_CORNER.lib``
     - a timing model of the block as one cell, for each mode (``func``, ``func133``, ``shift``) and
       corner (``slow``, ``typical``, ``fast``)
     - timing the chip with the block as a cell
   * - ``fdu_CORNER.spef``
     - the parasitics of the routed wires at each corner
     - timing the block's netlist

The blockages in the LEF leave TopMetal2 as the only layer on which the chip may route over the
block. Every signal pin carries the antenna areas of the block's side of its net, so the chip's
router and antenna check can judge each net that crosses the edge with its own wire added, and can
place a diode where a ratio is exceeded. No diode is needed at the block's pins otherwise.
OpenROAD's abstract writes no antenna areas, so ``make handoff`` measures them on the routed
database (``flow/handoff_antenna.py``) and adds them to the abstract in LEF 5.8 syntax. The
areas of one pin are those of the one net that touches it, which ends at the pins of the cells and
SRAMs on it.

.. list-table::
   :header-rows: 1

   * - Statement
     - Contents
   * - ``ANTENNAGATEAREA``
     - the sum of the kit's gate areas of every cell and SRAM input on the net, under
       ``ANTENNAMODEL OXIDE1`` and on the pin's layer
   * - ``ANTENNADIFFAREA``
     - the sum of the kit's diffusion areas of every output on the net, and of any
       ``sg13g2_antennanp`` on it, on the pin's layer. No boundary net of either revision has a
       diode, so only the outputs carry one.
   * - ``ANTENNAPARTIALMETALAREA``
     - for each layer, the top area of the net's routed wire, its via pads, the router's patches and
       the pin shape, merged so that an overlap counts once
   * - ``ANTENNAPARTIALCUTAREA``
     - for each via layer, the area of the net's via cuts

The figures leave out the metal inside the cells and SRAMs, side-wall areas, which the kit's rules
do not use, and any ratio of the block's own (``ANTENNAMAXAREACAR`` and the like). The block's own
nets, including its side of each boundary net, are held to the antenna rule by the block's
sign-off.

The views cover three corners. The parasitics are extracted afresh from the routed wires with the
flow platform's OpenRCX rules, which the flow's reports and the block's sign-off also use, and their
capacitance is scaled to the corner as sign-off takes it. The models of each corner are timed on that
corner's SPEF. The kit's own corner rules for LibreLane are not used, because on this layout they give
two to three times the platform's capacitance.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal + 12%
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's nearest view
     - nominal - 12%

The committed mode constraints source ``constraints/fdu_common.tcl`` and a procedure of the sign-off
installation, which finds for each clock the register nearest the mean clock arrival, since the port
budgets count from there. The hand-off SDC files are therefore written resolved, so that you need
neither file. Each mode's constraints are read on the final layout with all three corners loaded and
written back by ``write_sdc``. Each port delay then refers to the clock pin of one register
(``-reference_pin``), the one nearest the mean at all three corners together, where sign-off picks
one at each corner. That pin is a pin of ``fdu.v``, so these files serve to time the block's netlist
with its SPEF, alone or flat in the chip. The driving cells and the 15 fF loads of the Port timing
section stay in them.

Each timing model is written by ``write_timing_model`` in an OpenROAD session of its own, with one
corner's Liberty and SPEF loaded. With several corners loaded, every model would get the slow
corner's clock-to-output delay, and the fast model would hide hold misses at the top. The model is
built from the mode's resolved constraints without their driving cells, because a driving cell on a
clock port would be counted into every arc. Each mode has its own models because ``test_mode``
changes the reset paths. In ``shift`` the resets reach every register directly.

A model holds no clock period, because its setup, hold and clock-to-output arcs refer to the clock
edge at its pin. The ``func`` and ``func133`` models of one corner therefore carry the same arcs
under their own library names (``fdu_func_slow`` and ``fdu_func133_slow``, for example), and the
grade comes from the constraints that you apply with them. Time a 133 MHz chip with the ``func133``
models and ``fdu_func133.sdc`` or your own constraints at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - In the model
   * - Input pin capacitance
     - yes, from the extracted wires and the cells' pins
   * - Setup and hold of each data input against its clock's rising edge
     - yes, as single values for an ideal edge at the pin
   * - Clock-to-output delay and transition of each output
     - yes, as tables against the load, from the latest path
   * - Insertion delay of each clock
     - yes, earliest and latest (``min_clock_tree_path``, ``max_clock_tree_path``)
   * - ``core_rst_n`` and ``out_rst_n``
     - setup only, because their hold is cut in the constraints
   * - ``scan_en`` and ``test_mode``
     - pins without arcs, because each mode holds them constant
   * - ``VDD`` and ``VSS``
     - ``pg_pin`` groups (``primary_power``, ``primary_ground``) with a ``voltage_map`` of the
       corner's voltage and 0 V, and every signal pin names them in ``related_power_pin`` and
       ``related_ground_pin``
   * - Slew limit of each input and capacitance limit of each output
     - yes, ``max_transition`` and ``max_capacitance``, derived below
   * - On-chip variation, clock uncertainty, port delays and loads
     - no, ``write_timing_model`` sets them aside, so the arcs are nominal for the corner
   * - Paths inside the block and between its clocks
     - no, the block's own sign-off covers them
   * - Power, leakage and fanout limits
     - no
   * - Area
     - the sum of the cells' and SRAMs' areas, not the outline's

The constraints set no slew or capacitance limit of their own, so the port limits come from the
cells' Liberty limits at the model's corner, which the block's sign-off also holds. An input's
``max_transition`` is the least ``max_transition`` of the cell pins on the port's net inside the
block, with the library's default where a pin has none. An output's ``max_capacitance`` is the
driver's ``max_capacitance`` less the wire and pin capacitance already on the net in that corner's
SPEF, so a chip that keeps to it cannot overload the driver. The limits are in ns and pF, the
model's units. ``flow/handoff_limits.tcl`` reads them from OpenSTA's limit checks on the block
alone, one corner a session, into ``work/fdu_limits_CORNER.txt``, and
``scripts/handoff_supplies.py`` writes them and the supplies into the raw model that
``write_timing_model`` leaves in ``work/``. The fanout limit of 8 is not in the model, so the chip
must keep each output's fanout within it. The ranges below are from ``make handoff`` on both
revisions of release 1.4 (run 032).

.. list-table::
   :header-rows: 1

   * - Corner
     - Input ``max_transition``
     - Output ``max_capacitance``
   * - slow
     - 2.507 ns
     - 0.2598 to 0.2987 pF
   * - typical
     - 2.507 ns
     - 0.2641 to 0.2989 pF
   * - fast
     - 2.507 ns
     - 0.2684 to 0.2990 pF

The arcs carry no on-chip variation. The block's own sign-off holds every port to its budget in the
Port timing section with a 5% derate, so a chip that meets those budgets needs no further margin
for the block's share. A chip timed against the model alone does not see that share. Under the
derate the block has up to 210 ps less slack at its ports than the model shows at the slow corner
in ``func`` and ``func133``, and 389 ps at ``core_rst_n`` in ``shift`` (see Accuracy of the timing
models), so you must either hold the port budgets or add that margin.
The chip's own derate and clock uncertainty apply to the model as to any cell.

``make handoff-check``, with ``REVISION=eco`` for the ECO revision, checks that the views agree
with each other and with the specification. Every view must be present and not empty. The LEF, each
model, both netlists and each SPEF must have the same signal ports with the same directions, and the
LEF's size must equal the die in the DEF. Each model must have ``core_clk`` and ``out_clk`` as clock
pins with setup, hold and clock-to-output arcs on each, and its clock-to-output and insertion delays
must fall from slow through typical to fast. Each model must have ``VDD`` and ``VSS`` as ``pg_pin``
groups of the right type and never as plain pins, a ``voltage_map`` of the corner's voltage for
``VDD`` and 0 V for ``VSS``, both related supplies on every signal pin, a ``max_transition`` above
zero on every input and a ``max_capacitance`` above zero on every output. Each model's library
must be named after its file, ``fdu_MODE_CORNER``, which is what tells a ``func`` model in the place
of a ``func133`` one. The SDC files must create ``core_clk`` at 8.333 ns and ``out_clk`` at 10 ns in
``func``, ``core_clk`` at 7.5 ns and ``out_clk`` at 10 ns in ``func133``, and both at 20 ns in
``shift``. Every other line of ``fdu_func133.sdc`` must be the same as in ``fdu_func.sdc``. Each
input pin of the LEF must have a gate area, each output pin a diffusion area, and each pin a metal
area on at least one layer, with every antenna line readable and every area positive. The check
then measures the same areas again from the final DEF and the kit's LEF files, with its own reader
and KLayout's merge, and every figure must agree within 0.0005 um2 plus 0.01%.
``make handoff-check-selftest`` shows the check failing on copies of the views with one fault each,
such as a LEF pin removed, the gate area of one input removed, a supply written back as a plain pin
or a wrong voltage map. For ``func133`` the faults are ``core_clk`` at 8.333 ns and a changed output
delay in ``fdu_func133.sdc``, the hold arcs of ``core_clk`` removed from the fast model, and the
``func`` slow model copied over the ``func133`` one.

``make handoff-trial`` reads the technology and cell LEF, the revision's ``fdu.lef``, the cell
Liberty and the slow model of one functional mode into a trial top in OpenROAD, once for ``func``
and once for ``func133``, each in a session of its own. The top takes every block port to a top
port of the same name and ties ``VDD`` and ``VSS`` to supply nets, the block is fixed as a macro in
a die 400 um larger on each side, and the revision's constraints of the same mode are applied
without their reference pins. Each session fails where a supply
pin of the LEF is a timing pin of the model, where a LEF pin is missing from the model, or where
``check_setup`` finds anything other than the two resets. Those are reported as inputs without an
input delay and unconstrained endpoints at ``u_fdu/core_rst_n`` and ``u_fdu/out_rst_n``, because
the constraints time the resets by a maximum delay from the port alone.

The trial's clocks are ideal at the top. Without the reference pins every port delay then counts
from the clock edge at the port, about one insertion delay (2.2 ns for ``core_clk`` at the slow
corner) earlier than the block's port budgets assume. The trial therefore shows hold misses at the
inputs (worst -1.408 ns at slow in ``func``, read on the views of release 1.2 and not read again since) and setup slack that is larger by the same amount. In
the chip you must balance your clock tree so that the registers that launch into the block and
capture from it see the block's insertion delay, which the model gives as ``max_clock_tree_path``
and ``min_clock_tree_path``. The port figures are then those that the block was signed off with.

Accuracy of the timing models
-----------------------------

``make handoff-check`` also times each model against the block it stands for, in every mode and at
every corner. Both sides must create the clocks at the mode's periods, so a ``func133`` model is
timed at 7.5 ns. The block side is the hand-off netlist ``fdu.v`` with the corner's cell and SRAM
Liberty and the corner's SPEF, read again after the constraints as in the hand-off itself. The
model side is a generated top, ``fdu_model_top``, with the model as its one instance and every port
wired to a top port of the same name. Both sides read the same constraints, and each reports, for
every input, the worst setup and hold slack from it and, for every output, the worst maximum and
minimum slack to it. For each clock, the block gives its earliest and latest latency to the register
and SRAM clock pins, and the model gives the arrival at its clock pin plus its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, read at the pin's transition. Because the
port delays and uncertainty are the same on both sides, a difference in slack is a difference in
the model's setup, hold or clock-to-output time.

Two edits are made to the constraints, on both sides alike. The ``-reference_pin`` option is taken
out of every port delay, because the register that it names is inside the block, so every port
delay counts from its clock's edge at the port, which is how the model's arcs are referred. On the
model side ``current_design`` names the wrapper. A constraint that still names a pin, cell or net
inside the block, or that matches nothing in either session, fails the check. The block sessions are
rebuilt only when the content of their inputs changes, like the views themselves.

The comparison is made under three conditions. The check passes or fails on the first alone.

.. list-table::
   :header-rows: 1

   * - Conditions
     - Constraints
     - Purpose
   * - model
     - the resolved constraints without driving cells, and without the derate
     - the conditions in which ``write_timing_model`` wrote the model, so every difference is an
       error of the model
   * - drive
     - the resolved constraints without the derate
     - shows what the ideal edges of the model leave out
   * - derate
     - the resolved constraints as written
     - shows the block's on-chip variation, which the model leaves out

The tolerance is 5 ps for every port figure and every insertion delay under the model conditions.
The setup and hold arcs are single values and match to the report's rounding. The
clock-to-output tables are read between their load points at 1 fF and 23.4 fF, where their curvature
bounded the error of a linear reading to 1.7 ps on every table of both revisions of release
1.0 (run 009; not measured again since), and the model lumps
the output wire that the block times as a resistive network, which moves a few picoseconds more.

The worst differences, model minus block in ps with the port, are below. A positive figure means
that the model shows more slack than the block. The figures come from ``make handoff-check`` and
``make handoff-check REVISION=eco`` on release 1.4's views (run 032, commit 6beb056), which list
them in ``accuracy/summary.txt``, and the table is written from those two files by
``make accuracy-table`` (``scripts/accuracy_table.py``). The ``func`` and ``func133`` rows are the same, since their
models carry the same arcs and the port delays are the same in ns.

.. Generated by scripts/accuracy_table.py from the two accuracy/summary.txt files (make accuracy-table)

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Model conditions
     - Drive
     - Derate
   * - base
     - ``func``
     - slow
     - +1.7 (``beam_data[13]``, clock-to-output max)
     - +40.0 (``core_rst_n``, setup)
     - +210.2 (``elem_data[17]``, setup)
   * - base
     - ``func``
     - typical
     - +1.6 (``beam_data[11]``, clock-to-output max)
     - +25.1 (``core_rst_n``, setup)
     - +134.6 (``elem_data[17]``, setup)
   * - base
     - ``func``
     - fast
     - +1.5 (``beam_data[5]``, clock-to-output max)
     - +13.7 (``core_rst_n``, setup)
     - +93.1 (``elem_data[17]``, setup)
   * - base
     - ``func133``
     - slow
     - +1.7 (``beam_data[13]``, clock-to-output max)
     - +40.0 (``core_rst_n``, setup)
     - +210.2 (``elem_data[17]``, setup)
   * - base
     - ``func133``
     - typical
     - +1.6 (``beam_data[11]``, clock-to-output max)
     - +25.1 (``core_rst_n``, setup)
     - +134.6 (``elem_data[17]``, setup)
   * - base
     - ``func133``
     - fast
     - +1.5 (``beam_data[5]``, clock-to-output max)
     - +13.7 (``core_rst_n``, setup)
     - +93.1 (``elem_data[17]``, setup)
   * - base
     - ``shift``
     - slow
     - +1.7 (``beam_data[13]``, clock-to-output max)
     - +39.0 (``core_rst_n``, setup)
     - +389.3 (``core_rst_n``, setup)
   * - base
     - ``shift``
     - typical
     - +1.6 (``beam_data[5]``, clock-to-output max)
     - +26.8 (``core_rst_n``, setup)
     - +240.4 (``core_rst_n``, setup)
   * - base
     - ``shift``
     - fast
     - +1.5 (``beam_data[5]``, clock-to-output max)
     - +15.6 (``core_rst_n``, setup)
     - +151.2 (``core_rst_n``, setup)
   * - eco
     - ``func``
     - slow
     - +1.7 (``beam_data[13]``, clock-to-output max)
     - +40.0 (``core_rst_n``, setup)
     - +210.2 (``elem_data[17]``, setup)
   * - eco
     - ``func``
     - typical
     - +1.6 (``beam_data[11]``, clock-to-output max)
     - +25.1 (``core_rst_n``, setup)
     - +134.6 (``elem_data[17]``, setup)
   * - eco
     - ``func``
     - fast
     - +1.5 (``beam_data[14]``, clock-to-output max)
     - +13.7 (``core_rst_n``, setup)
     - +93.1 (``elem_data[17]``, setup)
   * - eco
     - ``func133``
     - slow
     - +1.7 (``beam_data[13]``, clock-to-output max)
     - +40.0 (``core_rst_n``, setup)
     - +210.2 (``elem_data[17]``, setup)
   * - eco
     - ``func133``
     - typical
     - +1.6 (``beam_data[11]``, clock-to-output max)
     - +25.1 (``core_rst_n``, setup)
     - +134.6 (``elem_data[17]``, setup)
   * - eco
     - ``func133``
     - fast
     - +1.5 (``beam_data[14]``, clock-to-output max)
     - +13.7 (``core_rst_n``, setup)
     - +93.1 (``elem_data[17]``, setup)
   * - eco
     - ``shift``
     - slow
     - +1.7 (``beam_data[13]``, clock-to-output max)
     - +39.0 (``core_rst_n``, setup)
     - +389.3 (``core_rst_n``, setup)
   * - eco
     - ``shift``
     - typical
     - +1.6 (``beam_data[11]``, clock-to-output max)
     - +26.8 (``core_rst_n``, setup)
     - +240.4 (``core_rst_n``, setup)
   * - eco
     - ``shift``
     - fast
     - +1.5 (``beam_data[5]``, clock-to-output max)
     - +15.6 (``core_rst_n``, setup)
     - +151.2 (``core_rst_n``, setup)


Under the model conditions every figure agrees within 1.7 ps. The other two columns are explained
offsets, not errors of the model.

The drive column shows the driving cells of the resolved constraints. The model was written for an
ideal edge at every pin, so it cannot follow the slower edge of an ``sg13g2_buf_8`` on a clock port
or of an ``sg13g2_buf_2`` on a data port. The block's clock trees then start later than the model
assumes. At the slow corner the model shows up to 40 ps more setup slack than the block, at the
reset inputs, whose long nets slow the edge most. At the fast corner the offsets are below 16 ps.
On the views of commit ab38117 the output offsets in ``func`` at slow were up to 35 ps, more
maximum slack and less minimum slack in the model. Where the
model shows more slack than the block, add that offset to your own margin at the block's ports, or
time the block flat.

The derate column is the 5% on-chip variation of the constraints, which ``write_timing_model`` sets
aside. It reaches 210 ps at the slow corner in ``func`` and ``func133``, at
``elem_data[17]``, and 389 ps in ``shift``, at ``core_rst_n``. In ``shift`` the reset reaches every
register through the synchronizers' bypass, and its path is the mode's worst setup path: 1.977 ns
of slack nominal and 1.619 ns derated in the block, against 2.016 ns and 2.009 ns in the model under
the resolved constraints, at 20 ns. In
release 1.0 (run 009) the two figures were 180 and 202 ps. The length of the reset path in each
release was not read. The block's own sign-off covers it at the port budgets, as the section
above says.

In ``func`` and ``func133`` the maximum delay set on ``core_rst_n`` and ``out_rst_n`` also ends at one gate input
whose output the mode's constant inputs hold, with no clock there. A cell model cannot hold such an end, so the
comparison lists it with its slack, at least 5.32 ns, and leaves it out. ``scan_en`` and
``test_mode`` are constant in every mode and must be constant on both sides.

``make handoff-check-selftest`` also alters three arcs in a copy of the ``func`` slow model, each by
0.2 ns: the setup time of ``elem_valid``, the clock-to-output time of ``beam_valid``, and the
latest insertion delay of ``core_clk``. It raises the setup time of ``elem_valid`` in a copy of the
``func133`` slow model in the same way, and sets ``core_clk`` to 8.333 ns in a copy of the
``func133`` constraints. The comparison must fail on each and name the port or the period. It
cannot tell a ``func`` model from a ``func133`` one, since their arcs are the same, and leaves that
to the library name check above.
