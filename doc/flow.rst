=============
Physical flow
=============

Isonoe-RPF is built flat as one level, ``isonoe_rpf``, in ASAP7, with our own
Yosys and OpenROAD scripts in ``flow/`` and the constraints in
``constraints/``. Make runs one script per stage, and each stage reads the
database of the stage before it and writes its own under ``build/flow/``.
CI runs the flow through detailed placement, and ``make signoff`` runs every
stage to the GDS and the hand-off views, then sign-off and our own checks.

Running the flow
================

.. list-table::
   :header-rows: 1

   * - Command
     - Result in ``build/flow/``
   * - ``make synth``
     - ``synth.v``, ``reports/synth_stat.txt``
   * - ``make floorplan``
     - ``floorplan.odb``, ``floorplan.def``, ``floorplan.png``
   * - ``make place``
     - ``global_place.odb``, ``place.odb``, ``place.def``, ``place.png``,
       ``reports/place_timing.txt``
   * - ``make check-floorplan``
     - ``logs/check_floorplan.log``, one line for each target

Each target builds the stages it depends on. ``FLOW_DIR`` moves the build
folder, ``NUM_THREADS`` (default 4) sets the threads of every OpenROAD run,
and ``FLOW_SDC`` names the mode that placement is timed in (default
``constraints/isonoe_rpf_400g.sdc``). ``SLOTS`` sets the slot count that
synthesis gives the top, by default the one written in ``rtl/isonoe_rpf.sv``,
and a change of it rebuilds the netlist. The logs are in ``build/flow/logs/``.
CI runs ``make place`` and ``make check-floorplan`` on every landing, and
then ``signoff run signoff/isonoe_rpf.toml --early build/flow/place.odb``.
On four threads synthesis takes about 1.5 minutes, the floorplan 2 and
placement 9, most of it in the one timing-driven pass of global placement.

Constraints
===========

There is one SDC for each mode: ``isonoe_rpf_400g.sdc`` (the main mode),
``isonoe_rpf_200g.sdc`` and ``isonoe_rpf_shift.sdc``. Times are in ps and
capacitance in fF. Each file creates its clocks with their uncertainty, fixes
the mode, names the clock that reaches ``clk_core`` in ``core_clock`` and
sources ``isonoe_rpf_common.sdc``. The common file holds the port drive and
load, the derates, the port budgets, the reset pins and the clock domain
crossings.

``clk_core`` is not an SDC clock. The mode is fixed at the clock mux: case
analysis on ``test_mode`` and ``scan_en``, and on the outputs of the mux's two
enable flops (``clock_mux/fast_on``, ``clock_mux/slow_on``), which hold the
live choice. OpenSTA's ``check_setup`` does not see constants in the clock
network, so the gating cell of each idle source (``clock_mux/clk_fast_gate``,
``clk_slow_gate``) is also disabled in the modes where it is idle. The cells
get these names in synthesis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Enables (fast, slow)
     - ``core_clock``
   * - 400G
     - 0, 0
     - on, off
     - ``clk_fast``
   * - 200G
     - 0, 0
     - off, on
     - ``clk_slow``
   * - shift
     - 1, 1
     - both gated off
     - ``scan_clk``

Port delays are a share of the port clock's period in each mode, counted
from ``at_mean_arrival``: 40% for the host port, the ring and the scan ports,
50% for get and fill, and 45% for retire. Get, fill and retire ports are
timed against ``core_clock``. Scan chains 0 to 4 use ``core_clock``, 5 and 6
``clk_host`` and 7 ``clk_ring``.

Every path between two unrelated clocks is bounded by ``set_max_delay 1000
-ignore_clock_latency`` and has its hold check removed. These are the inputs
of every ``rpf_sync`` (Gray pointers, resets seen in the other domain, the
flush state, the ring bridge request and state, the mux enables), the entries
of the request and snoop FIFOs, the response headers, the ring bridge command
and result registers, and the first flop of each mux side, for the other
side's enable and, where that side runs on another clock than ``core_clock``,
for the live select. The three reset pins get an input delay of 0 on their
domain's clock and are bounded into their reset synchronizers in the same way.

In shift mode ``scan_en`` holds every clock gate's ``SE`` at 1, and OpenSTA
then passes no clock edge through the gate, so the flow's own timer leaves
the registers behind the gates untimed in that mode. Sign-off times them.

Synthesis
=========

Yosys reads the RTL with ``read_slang`` and maps it at the slow corner (SS,
0.63 V, 100 C) onto the LVT and SLVT libraries, which are given to ABC
together with a 1111 ps target. The kit's adder map is not used, because its
full adders are too slow at 900 MHz. ``DFFHQx4`` and ``DFFLQx4`` are left
out, so that every rising-edge flop becomes a ``DFFHQN`` with a scan twin.
Flops keep the names of their registers (``lookup.c1[55]$_DFFE_PP_``).
``rpf_sync`` and ``rpf_reset_sync`` stay separate modules until the netlist
is written and are flattened then, because flat synthesis merges two
synchronizers of one signal, and the constraints name each of them.

``rpf_clock_gate`` is read as a black box and mapped onto
``ICGx2_ASAP7_75t_SL``, with ``test_enable`` on ``SE``. ``rpf_clock_mux`` is
kept as its own module and mapped gate for gate in SLVT, one gate for each
source and one three-input cell (``clk_core_combine``) that combines them, so
that its structure is the one in the RTL and the case analysis on its enables
stops the idle sources at a gate. The RTL's AND gates and OR3 are then
swapped for NAND2 gates and a NAND3, which is the same function because each
gate feeds only the combining cell. The OR3 passed a falling edge about 19 ps
later than a rising one at SS, so every low phase of ``clk_core`` was that
much short of the source's. The mode-switch simulation of the netlist
(``runs/mode-switch-routed.rst``) showed low phases of 537.8 ps on
``clk_fast`` at SS. With the NAND cells the two edges differ by 1 to 3 ps in
a small OpenSTA test at the mux output's load, and the rising edge arrives
about 10 ps sooner.

Floorplan
=========

The core is sized for 53% utilization of the synthesized cells and the
macros, and the die, 1.08 um larger all round, is a 1.4:1 portrait
rectangle. All positions are computed from the core size and the number of
staging banks by ``flow/floorplan_macros.tcl``, which finds the macros by
their masters and names and stops the run if they do not fit the outline.

Every macro has its pins on one side (west in R0), so it is placed in R0 or
MY, and its pin side faces a channel of at least 10 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Placement
   * - Staging, ``staging.bank[b].west`` and ``east``
     - Two columns, two macros wide, at the south edge, 15 um from the west
       and east core edges. Bank b is in row b / 2, even banks outside and
       odd banks inside, so with three banks the third sits above the outer
       macro of the first, one cell row (0.27 um) higher than abutting.
       Outer macros face the side margin, inner macros face the hub.
   * - Page table, ``lookup.table_bank[b]``
     - A row at the north-east of the middle band, 12 um above the staging
       columns, pins facing west with a 10 um channel each, ending 15 um from
       the east edge. If that row does not fit under the north band and the
       top staging row has only its outer macros, the table is two facing
       pairs (banks 0 and 2 in MY) centred between those macros, 12 um under
       the north band.
   * - Read data crossing, ``host_if.response_fifo.g_bank[i]``
     - Four facing pairs at the bottom of the north band, banks 0 to 3 west
       of the hub and 4 to 7 east of it.

The keep-out is 30 x 30 um at the middle of the south edge. It has a
placement blockage, routing obstructions on M1 to M5, and the rows through it
are split, so that no tap, rail or strap enters it.

Pins are placed in bit order on the tracks of M4 (east and west) and M5
(north and south), 0.288 um apart. This order is the one handed to the NIC
top level.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - North
     - ``host_rsp_data[255:0]`` (west to east), then the request, snoop and
       response control pins over the hub, then ``host_rsp_data[511:256]``
   * - East, upper
     - ``get_valid``, ``get_credit``, ``get_data``, centred on the page table
   * - East, lower
     - ``fill_data``, ``fill_tag``, ``fill_valid``, ``fill_ready`` from the
       south
   * - West
     - ``ret_data``, ``ret_addr``, ``ret_last``, ``ret_valid``, ``ret_ready``
       from the south
   * - South, west of the keep-out
     - from the keep-out outwards: ``clk_fast``, ``clk_slow``, ``scan_clk``,
       ``test_mode``, ``clk_host``, ``rst_core_n``, ``rst_host_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - South, east of the keep-out
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``

A row gap is left between stacked staging macros because, abutted, the lower
macro's M4 obstruction came within 48 nm of the upper macro's lowest read
data pin, and the router left two M4 spacing markers there (run route-12-2).

The grid has rails on M1 and M2, straps on M5 (5.4 um pitch, 2.7 um over
every macro) and M6 (5.4 um), straps on M7, M8 and M9 at 10.8 um, and the
block's supply pins on M9. The M6 to M7 and M8 to M9 vias are given a cut
pitch, because pdngen's default arrays break the kit's via spacing. Taps are
25 um apart.

The first routed run had M7 to M9 at 21.6 um and 5.4 um of M5 over the table
and crossing macros. Its static drop was 3.9% on VDD at a read data macro in
the north band, where the host logic runs at 1 GHz beside eight macros of
1.5 mW each. The same routed database with the denser grid, judged by the
signoff ir check alone, dropped 2.0% on VDD and 1.6% on VSS. The M7 straps
take about 15% of its tracks, and M7 carries little else.

Placement
=========

OpenROAD's ``scan_replace`` fails on this kit, so ``flow/scan_swap.tcl``
replaces every ``DFFHQN`` by the ``SDFH`` of the same drive in the database
and ties its ``SE`` to ``scan_en``. Each flop's domain is found by tracing its
clock through clock gates to a clock pin or to the clock mux. The mux's own
flops are not replaced and stay out of every chain, because they
run on the mux inputs and not on a domain clock.

Global placement is timing driven, with one timing pass at 30% overflow. The
chains are then stitched by ``flow/scan_stitch.tcl``: the flops of each
domain are ordered along 10 um rows, alternating in direction, and the order
is cut into that domain's chains (five for the core, two for the host, one for
the ring). No chain ends on a synchronizer's first stage. ``SDFH`` has only a
``QN`` output, so every stage of a chain inverts. The buffer that the RTL left
on each ``scan_out`` takes the last flop of its chain.

The ports are then buffered, ``repair_design`` fixes slew, capacitance and
fanout, and detailed placement legalizes the cells. Both buffering commands
pass over nets that case analysis holds constant, so the case on ``scan_en``
and ``test_mode`` is lifted while they run, and ``scan_en`` gets its buffer
tree to every ``SE`` pin. The placed timing report
is at the slow corner in the mode of ``FLOW_SDC``, with ideal clocks, and
includes the scan flops, clock gates, derates and uncertainty.

The flow stops with an error on any of these:

* a name in the SDC that matches nothing (``flow/sdc_read.tcl``),
* an unconstrained endpoint, a register with no clock or with two, or a
  combinational loop (``flow/check_timing_setup.tcl``),
* a macro outside the core, off the grid, not fixed, overlapping another
  macro or the keep-out (``flow/check_macros.tcl``), or a cell that
  ``check_placement`` rejects,
* a supply net that ``check_power_grid`` finds unconnected.

Floorplan check
===============

``tests/check_floorplan.tcl`` holds the placed database and the settings in
``flow/config.tcl`` to the floorplan and scan targets of the specification:
the outline ratio, the utilization, the keep-out (blockage, obstructions, no
instance and no M1 to M5 shape inside), the edge of every pin, the
orientation and pin channel of every macro, no signal wire or pin above M7,
and the scan chains, which it follows from each ``scan_in`` to its
``scan_out``. CI runs it on the placed database (``make check-floorplan``)
and ``make signoff`` again on the final one (``make check-floorplan-final``),
where it reads every routed wire, via and patch through the database's wire
decoder. Filler and decap cells are left out of the utilization.

Each bad input must be rejected. ``tests/cases/pin_on_wrong_edge.tcl`` moves
one host pin of a placed database to the west edge,
``tests/cases/wire_in_keepout.tcl`` adds an M3 wire inside the keep-out of a
routed one, and ``tests/cases/wire_above_m7.tcl`` lifts a ring net onto M8.
``make own-checks-bad`` runs the two routed cases.

Clock tree
==========

``flow/cts.tcl`` builds the trees from ``place.odb`` into ``cts.odb`` and
``tests/clock_tree_report.tcl`` measures insertion and skew from the block
pins over every sink, macros included, in each mode and corner, and fails on
a miss. Its first run (cts-16-1 in the run table) missed the ``clk_core``
budget. The plan proves the ``clk_core`` insertion budget (350 ps at SS) with a
placed trunk before the first full run. That step needs:

* a buffer at each clock pin, and clock nets routed on M6 and M7 alone
  (``clock_layers`` in ``flow/cts_kit.tcl``) and estimated with their
  resistance, about 12 ohm/um, against 19 on M4 and M5 and the kit's default
  of 51,
* the mux (``clock_mux/clk_core_combine``) beside the keep-out as the root,
  and SLVT trunk buffers placed by script up the hub at double spacing, to
  a tap in each band, with the north band's core sinks at that band's south
  edge,
* ``clock_tree_synthesis -clk_nets`` with every tap net and every gated net
  listed, so that the gated branches are balanced,
* the macro clock pins taken off the tree before it is built and joined to
  the register tree after it,
* a latency and skew report for each tree from its block pin, over every
  sink, against the budget (pin buffer 20 ps, mux 70 ps, trunk 170 ps, gate
  and leaf 90 ps),
* the SDC sourced again after the tree with ``clock_tree_built`` set, so that
  the port budgets count from the mean arrival.

``clk_host`` gets its own trunk up the hub to the north band in the same way.

Routing and the ECO
===================

``flow/route.tcl`` routes signals on M2 to M7 and clock nets on M6 and M7,
with the layer adjustments derived in its comments, and extracts the
parasitics. The layout is routed twice. The tree stage balances ``clk_core``
with estimated wires, but the routed clock nets that cross the staging
columns, where M6 carries the buses, come out slower than their estimate,
so on route-12-12 the south half of the tree ended about 20 ps late and
one retire skid gate's far leaves 50 ps late. ``flow/clock_trim.tcl`` reads
the latency of every ``clk_core`` sink at SS on the first route
(``route_first.odb``). It takes out tree-stage delay buffers above every
sink later than 328 ps, the lowest one first, and then puts BUFx4 buffers in
front of each leaf net that starts more than 68 ps before the new latest
sink. It then removes every wire, and the final route starts from the
trimmed layout. Clock nets routed again into a finished route take the
tracks that are left, and in a trial on route-12-11's route one H-tree net
that lost two delay buffers that way went from 55 to 180 ps of slew
(``runs/cts-12.rst``). In route-12-14 the tree read 343 ps of insertion and
65 ps of skew at SS on the first route and 337 and 60 ps on the final
layout. ``flow/eco.tcl`` then repairs setup, hold, slew and capacitance
on the routed database with those parasitics, in up to five rounds, each
routed again by ``flow/eco_route.tcl``. From the third round on, setup is
repaired with the slow corner alone, as sign-off times the port budgets. The
repair times the nets that it makes from their placement, which reads 30 to
50 ps short of their routes on long nets, so what three rounds leave is
mostly wire. The fourth round therefore repairs nothing and moves cells
instead: each cell of a failing path goes to the midpoint of its two path
neighbours, in four passes, unless another connection of the cell with less
than 50 ps of slack gets longer. Registers, port buffers, clock cells and
cells with more than eight loads stay. In route-12-16 this took the retire
control gates that ``ret_ready`` reaches out of the hub and next to the
west margin, and the worst setup slack went from -18.6 to -4.0 ps. The
fifth round repairs again on the new routes. It also reads the slew of every
load pin on its routed wire, because ``repair_design`` judges slew from
placement estimates and misses a detoured route, and puts a BUFx12f halfway
between the driver and any pin over the 320 ps limit that lies more than
40 um away. The first round also puts
BUFx4 buffers after any clock gate whose registers all start more than
74 ps before the latest ``clk_core`` sink (``flow/eco_gates.tcl``). Last, ``flow/eco_clock.tcl``
reads every clock pin's slew at TT, gives the driver of any pin over 55 ps
the next buffer size, and routes its nets again, because sign-off holds
clock pins to 60 ps at TT and a routed leaf can come out over what the tree
stage estimated. A pin over 55 ps that lies more than 40 um from its driver
gets a BUFx12f of its own beside it instead, fed from the net above its old
driver, because a larger driver does not speed up a long wire. ``flow/finish.tcl`` writes the final database, netlists
and one SPEF a corner.

Own checks
==========

Our own scripts cover what ``signoff`` does not measure: a four-state
reset simulation, the mode-switch simulation with its pulse and line
accounting on the RTL and on the routed netlist, a scan shift simulation
through every chain, and the SLVT share.
They run in ``make signoff``, outside CI. Each prints ``PASS`` and ``FAIL``
lines and exits non-zero on a failure, and a check that cannot run (a missing
tool or file, a crash, a time-out, a line it cannot read) fails. Results go
to ``build/checks/`` (``CHECKS_DIR``).

.. list-table::
   :header-rows: 1

   * - Command
     - Script
     - Reads
   * - ``make check-reset-x``
     - ``tests/reset_x_check.sh``
     - the RTL, or the RTL folder given as its argument
   * - ``make check-mode-switch``
     - ``tests/mode_switch_check.sh``, then ``tests/mode_switch_check.py``
       on the event log
     - the RTL and the testbench
   * - ``make check-mode-switch-routed``
     - ``tests/mode_switch_routed.sh``, then ``tests/mode_switch_check.py``
       on each corner's log
     - ``final.v``, ``final.odb`` and the SS and FF SPEF of ``FLOW_DIR``
   * - ``make check-scan``
     - ``tests/scan_shift_check.py NETLIST``
     - ``CHECKS_DB`` (default ``build/flow/place.odb``)
   * - ``make check-slvt``
     - ``tests/slvt_share.py DB_OR_NETLIST``
     - ``CHECKS_DB``
   * - ``make own-checks``
     - all five, each run even when another fails
     -
   * - ``make own-checks-bad``
     - each check on its bad input, which it must reject
     - ``tests/cases/``

``make check-scan`` and ``make check-slvt`` copy ``CHECKS_DB`` into
``build/checks/netlist/`` before reading it, because the flow may be writing
it, and write the flat netlist from the copy with ``write_verilog``. For the
final layout, ``make own-checks CHECKS_DB=build/flow/final.odb``.

Four-state reset
----------------

Icarus simulates ``isonoe_rpf`` at its default slot count with the macro
models of ``rtl/macros/``, every flop and memory starting unknown, the clocks
at their own periods and unrelated phases, and the inputs idle (no valid, no
credit, every ready high). A full reset at its minimum (all three pins low
for 32 ``clk_ring`` cycles) is run with two sets of clock phases. A third run
then asserts each reset alone at its minimum: ``rst_core_n`` for 32
``clk_core`` cycles, ``rst_host_n`` for 32 cycles of the slower of
``clk_host`` and ``clk_core``, and ``rst_ring_n`` for 32 ``clk_ring`` cycles.
From the end of the full reset on, the outputs are sampled at every rising
edge of every clock.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be 0 or 1
   * - ``scan_out``, ``host_req_ready``, ``host_snp_ready``,
       ``host_rsp_valid``, ``get_valid``, ``fill_ready``, ``ret_valid``,
       ``ring_out_valid``
     - in every sample
   * - ``host_rsp_tag``, ``host_rsp_status``, ``get_data``, ``ret_addr``,
       ``ret_last``, ``ret_data``, ``ring_out_data``
     - while their valid is high
   * - ``host_rsp_data``
     - while ``host_rsp_valid`` is high with status ``DATA``

Icarus 13 cannot elaborate ``rpf_retire``, which indexes arrays of two
unpacked dimensions with loop variables and takes a bit of an ``int`` loop
variable. The script has Yosys write that module as plain Verilog first. Its
``if`` and ``case`` become muxes there, so that module is simulated with X
pessimism and the rest with the usual RTL X optimism.

Mode switch
-----------

The testbench's ``mode_switch`` run switches 400G to 200G and back through
the ring 28 times, four of them under sustained traffic. Verilator builds it
as ``signoff`` builds the bench, with ``tests/mode_switch_check.sv`` as a top
above the testbench. That module prints an event log: every edge of
``clk_core`` and every move of the live select, the reset pins, and at the
ports every get, every fill and retire line taken, every host request and
snoop accepted and every response taken. The testbench itself is unchanged.
The time precision is 10 fs, so that ``clk_fast`` and ``clk_slow`` keep their
half periods of 555.5 ps and 833.5 ps.

``tests/mode_switch_check.py`` reads only the log. It fails on:

* a high or low phase at ``clk_core`` shorter than 555.5 ps,
* a ``clk_core`` period other than 1,111 ps on ``clk_fast`` or 1,667 ps on
  ``clk_slow``, or a select change that the clock does not follow,
* a line requested, filled or retired twice, a line retired before its fill
  or with other data, ``ret_last`` anywhere but on a page's 64th line, and a
  page that does not retire whole unless a core reset cut its fetch,
* a host request or snoop answered twice, or not answered and not discarded
  by a core or host reset, and a ``DATA`` answer whose data is that of no
  fill of its line.

The mux output is observed in the RTL with zero delay. Verilator settles each
time step before the log sees it, so a glitch inside one time step would not
show.

Mode switch on the routed netlist
---------------------------------

``make check-mode-switch-routed`` (``tests/mode_switch_routed.sh``) runs the
same test on the final netlist, once at SS and once at FF, and ends 1,000
``clk_core`` cycles after the first switch to 200G and back, with traffic
still on. ``flow/sdf.tcl`` writes the SDF of each corner from the final
database and its extracted SPEF, with the case analysis of the mode lifted
from the mux's enables so that both gates get their delays. Verilator does
not read SDF, so ``tests/mode_switch_routed.py`` does three things with it.
It matches the whole SDF against the netlist (every instance and cell type,
every connected output with a delay), it turns the cell and wire delays of
the clock mux path, from the clock pins through the pin buffers to the
output of ``clk_core_combine``, into inertial delay elements in a copy of
the netlist, and it writes those delays as a table that the run loads and
checks by its sum. Each input pin of a gate on the path gets its own
element, with the wire into that pin and the gate's arc from that pin (an
inverting arc's output fall for a rising input), because a gate's delay
depends on which input switched. A flop on the path keeps its clock to
output delay at its output. The slow run takes the SDF's late values and the fast run
its early ones. The rest of the netlist runs at zero delay with the kit's
cell models, so the run measures the mux output with its real delays and
the line accounting of the netlist's logic, but not the data paths' timing,
which static timing covers.

``tests/mode_switch_check.py`` reads the run's log as it reads the RTL run's,
with ``--open-end-ns 3000``, so that pages, gets and requests younger than
3 us at the cut are counted as in flight and not as lost. It prints, besides
the shortest high and low phase, the shortest phase within 100 ns after a
select change and the shortest steady high and low phases, so that a short
phase at a switch can be told from a duty-cycle distortion of the path.

Scan shift
----------

Yosys writes cell models from the kit's Liberty, and the script adds a model
of each clock gate, which the Liberty function leaves out. Icarus then runs
the netlist in shift mode (``test_mode`` and ``scan_en`` 1, ``clk_fast`` and
``clk_slow`` low) with the macro models of ``rtl/macros/``. Each chain is
first traced in the netlist from its ``scan_out`` back through ``SI`` pins,
buffers and inverters to its ``scan_in``, and every scan flop must lie on a
chain. Each domain then shifts alone, on ``scan_clk`` through the mux, on
``clk_host`` or on ``clk_ring``, with the other clocks stopped, so that a flop
of another domain on a chain breaks it. Random bits go in for the longest
chain's length plus 300 cycles, and the delay and inversion with which they
come out give the chain's length. A chain fails when its output never
repeats its input, when that length or inversion differs from the traced
chain, or when it is longer than 2,000 flops.

SLVT share
----------

The SLVT share is the number of ``*_ASAP7_75t_SL`` cells over all standard
cells. Tap, fill and decap cells, which carry no logic, and the macros are
left out of both counts, and the script prints what it left out. It reads an
``.odb`` through OpenROAD or a Verilog netlist, flat or hierarchical, and
fails above 35% (``--limit`` sets another bar).

Results
-------

Figures from the RTL at 12 slots and the placed database at 12 slots, before
the clock trees (commit de9734a).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Status
   * - Four-state reset
     - every valid, ready and ``scan_out`` known in every sample of the three
       runs. ``host_rsp_status`` and ``ret_last`` have no reset and stay
       unknown until the first transfer, which the interface allows for the
       fields of a transfer
     - passes
   * - Mode switch, pulses
     - shortest high 555.5 ps, shortest low 555.5 ps, longest low 3,197.5 ps,
       28 switches
     - passes
   * - Mode switch, lines
     - 14,599 gets and fills, 14,042 retire lines, 219 whole pages and 12
       fetches cut by the run's two core resets. 842 requests and snoops, 825
       answered and 17 discarded by those resets
     - passes
   * - Scan shift
     - five chains of 1,844 flops on ``clk_core``, two of 910 on
       ``clk_host``, one of 212 on ``clk_ring``, all 11,252 scan flops on a
       chain
     - passes
   * - SLVT share
     - 2,468 of 52,026 standard cells, 4.7% (10,164 taps and 18 macros left
       out)
     - passes

Bad inputs
----------

``make own-checks-bad`` runs each check on a bad input and fails unless the
check rejects it with the line below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected line
   * - Four-state reset
     - ``tests/cases/reset_x_check/ret_valid_without_reset.patch`` on a copy
       of the RTL
     - ``FAIL reset_x full: ret_valid unknown in ...``
   * - Mode switch
     - ``tests/cases/mode_switch_check/short_pulse_and_duplicate.awk`` on the
       run's log
     - ``FAIL mode_switch pulses: high phase of 533.5 ps ...`` and ``FAIL
       mode_switch lines: line ... retired twice ...``
   * - Mode switch, routed
     - ``tests/cases/mode_switch_check/short_pulse_and_duplicate_routed.awk``
       on the slow run's log
     - ``FAIL mode_switch_routed_SS pulses: high phase ...`` and ``FAIL
       mode_switch_routed_SS lines: ... retired twice ...``
   * - Liberty models
     - ``tests/cases/liberty_check/scale_arc.sh`` on the 400g SS model
     - ``FAIL 400g SS output get_valid ... off by 1x.xx%``
   * - Scan shift
     - ``tests/cases/scan_shift_check/break_chain.py --cut --swap`` on the
       netlist
     - ``FAIL scan: chain 3 does not reach scan_in[3] ...``, ``FAIL scan: 600
       scan flops on no chain form a loop ...``, ``FAIL scan chain 3
       (clk_core): the output never repeats the input ...``
   * - SLVT share
     - ``tests/cases/slvt_share/slvt_heavy.v``
     - ``FAIL slvt: 40.0% of standard cells are SLVT, over the 35% limit``
