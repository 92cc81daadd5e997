=============================
Isonoe-RPF integration notes
=============================

The NIC carries two Isonoe-RPF engines, one per port. Each is a flat hard
block, ``isonoe_rpf``, of 207.14 x 290.25 um at 12 slots.
The host port faces north, the RDMA get and fill ports east, the retire port
west, and the ring, clock, reset and test pins are on the south edge on
either side of a 30 x 30 um keep-out at the middle of that edge. Signals
inside the block use M1 to M7, and the supply pins are straps on M9. Ports,
registers and behaviour are specified in *Isonoe-RPF interfaces*.

These notes describe release 1.4, commit 29d892b, with figures from its
run route-12-18 unless stated, in which the signoff command passes. Two of
the project's own checks fail on it: ``clk_core`` insertion at SS is 8 ps
over its budget, and the routed mode-switch run misses the pulse limit by
about a picosecond, as in every release (see the README). Release 1.3
(commit 08d01d2, run route-12-17) had the RTL before commits 1a56d35 and
2746d71, in which the get, fill and retire ports and the ring output stayed
active for one cycle after their domain had entered reset.

Placement
=========

The block may be placed in R0 or mirrored about its vertical axis (MY).
Both keep the host port on the north edge and the keep-out at the middle of
the south edge, since the keep-out is centred. MY swaps the east and west
ports and reverses the bit order along the north and south edges. Its pins
stay on the M5 tracks, because that track grid is symmetric about the
block's vertical centre line. Only R0 has been built and checked. R90, R270,
MX and R180 are not allowed, because they move the host port off the north
edge or the keep-out away from the monitor, and they take the east and west
M4 pins off their tracks.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Pin
     - Source
     - Notes
   * - ``clk_fast``
     - NIC PLL output A, 900 MHz
     - Core clock in 400G mode.
   * - ``clk_slow``
     - NIC PLL output B, 600 MHz
     - Core clock in 200G mode. Asynchronous to ``clk_fast``.
   * - ``clk_host``
     - CXL controller, 1.0 GHz
     - Host port. 100 MHz in scan shift.
   * - ``clk_ring``
     - ring controller, 100 MHz
     - Register ring.
   * - ``scan_clk``
     - tester, 100 MHz
     - Core clock in scan shift only (``test_mode`` 1).

``clk_fast`` and ``clk_slow`` must both run at all times in functional
operation, including while the block runs on the other one. The block's
glitch-free mux needs edges of both to change over, and it has no way to leave
a source that has stopped. The four functional clocks must also run while a
reset is asserted, because the block's resets are synchronous. This includes
``clk_host`` while ``rst_core_n`` alone is low, because the core enters its
reset only after the host side of the crossings has seen the reset, closed the
request and snoop ports and acknowledged. Outside a reset, ``clk_host`` and
``clk_ring`` may pause, and the transfers on their ports wait.

The get, fill and retire ports are timed on the block's core clock, which is
``clk_fast`` in 400G mode and ``clk_slow`` in 200G mode. The transport and the
DRAM controller must run on the same PLL output as the block in each mode.

The top balances its own clock tree against the block's insertion, measured
from the block's clock pin to its registers and macro clock pins on the
routed layout (``make check-clocks-final``, run route-12-18). The mean is the
arrival that the port budgets count from. ``clk_host`` meets its budgets of
350 ps of insertion and 80 ps of skew at every corner. ``clk_core`` meets
them at TT and FF, and at SS its latest sink is 8 ps over the insertion
budget (358 ps in 400g, with 80 ps of skew), so the top must allow for it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS mean / latest (ps)
     - TT mean / latest (ps)
     - FF mean / latest (ps)
   * - 400g
     - ``clk_fast``
     - 313 / 358
     - 249 / 295
     - 216 / 263
   * - 200g
     - ``clk_slow``
     - 311 / 356
     - 248 / 293
     - 215 / 262
   * - shift
     - ``scan_clk``
     - 315 / 359
     - 251 / 296
     - 217 / 264
   * - every mode
     - ``clk_host``
     - 284 / 302
     - 228 / 243
     - 200 / 212
   * - every mode
     - ``clk_ring``
     - 123 / 130
     - 95 / 101
     - 80 / 85

In shift the report frees the clock gates' scan enable, as the Liberty
models do, so every register behind a gate is counted there too.

Constraints at the top
======================

Each mode is timed with its own constraints. The top must give the block the
clocks, the constant test inputs and the outside part of every port budget
below, and it must time every mode at SS and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (period)
     - Constant inputs
   * - 400g
     - ``clk_fast`` 1.111 ns, ``clk_slow`` 1.667 ns, ``clk_host`` 1.0 ns,
       ``clk_ring`` 10 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - 200g
     - as 400g
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``scan_clk``, ``clk_host`` and ``clk_ring`` 10 ns
     - ``test_mode`` 1, ``scan_en`` 1

The select of the clock mux is held in two of the block's own flops, so the
block's constraints fix the mode on their outputs. The top needs no case
analysis inside the block when it uses the Liberty model of the mode. The
block is timed with 3% of each period as setup uncertainty, 8 ps as hold
uncertainty and 5% on-chip variation (10% on its typical-only macros).

The port budgets give the NIC side these shares of the period, counted from
the mean clock arrival at the block's port registers (the table above).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
   * - ``host_*``
     - 40% of ``clk_host``
   * - ``get_*``, ``fill_*``
     - 50% of the core clock (556 ps in 400G, 834 ps in 200G)
   * - ``ret_*``
     - 45% of the core clock (500 ps in 400G, 750 ps in 200G)
   * - ``ring_*``
     - 40% of ``clk_ring``
   * - ``scan_in``, ``scan_out``
     - 40% of the chain's clock (chains 0 to 4 core, 5 and 6 ``clk_host``,
       7 ``clk_ring``)

The block's constraints assume a BUFx4 driver at each input and 4 fF at each
output. The reset pins are asynchronous, and the block bounds each of them
at 1 ns into its own synchronizer.

Resets
======

``rst_core_n``, ``rst_host_n`` and ``rst_ring_n`` are active low and may be
asserted asynchronously. Each is synchronized inside the block and takes
effect three or four edges of its own clock after the pin falls, except that
the core reset waits until the host side has closed the request and snoop
ports (at most 6.4 ns after the fall in 400G and 8.0 ns in 200G, with
``clk_host`` running). What each does alone
is given in *Isonoe-RPF interfaces*, section Resets, with these minimum
lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low for at least
   * - ``rst_core_n``
     - 32 cycles of the core clock
   * - ``rst_host_n``
     - 32 ``clk_host`` cycles and 32 core clock cycles
   * - ``rst_ring_n``
     - 32 ``clk_ring`` cycles
   * - all three together (full reset)
     - 32 ``clk_ring`` cycles (320 ns)

At power-up, start all four functional clocks first, then assert the three
resets together for at least 32 ``clk_ring`` cycles (320 ns). Only this full
reset sets 400G mode, 32 credits, fill epoch 0 and get sequence 0. The resets
may be released in any order. The ring can be used once ``rst_ring_n`` has been
released, and the host ports raise their ready once the host and core sides are
both out of reset and the block has finished its host flush. The page table
SRAMs are not cleared by any reset, so software must write every entry through
``TBL_INDEX``, ``TBL_DATA0`` to ``TBL_DATA3`` and ``TBL_CMD`` before traffic
starts (2,048 entries, at most six ring writes each). ``RKEY_LO`` and
``RKEY_HI`` must be written too.

A reset of one domain alone is allowed at any time. After a host reset alone
the request and snoop ports stay not ready until the block has discarded every
host request it held, at most 64 ``clk_host`` cycles after the reset ends.
Requests accepted before the reset get no response, so the CXL controller may
reuse their tags at once. The ports can still accept for a few ``clk_host``
cycles after ``rst_host_n`` falls, and requests taken then are discarded as
well. After ``rst_core_n`` falls they accept up to the third ``clk_host`` edge
(the fourth if a synchronizer goes metastable). Requests taken until then are
answered or discarded, and none is accepted while the core is in reset. After
a core reset alone the ports are ready again at most 9.4 ns after
``rst_core_n`` rises in 400G and 11.0 ns in 200G. A ring reset alone loses a
command in flight.
Software should read ``MODE_STATUS`` again before acting on a switch that it
may have started just before the ring reset.

Mode switch
===========

The switch between 400G and 200G is run by software over the ring. The block
drains its core ports, changes its own clock and then waits, so that the
transport and the DRAM controller can change clock while the block is held.

#. Write ``MODE_CTRL`` with the target mode in bit 0 and bit 1 set (0x0003 for
   200G, 0x0002 for 400G).
#. Poll ``MODE_STATUS`` until bits 3:1 read 4 (held) and bit 0 reads the
   target, that is low byte 0x09 for 200G or 0x08 for 400G. On the way the
   block stops sending gets, waits for the fills of every get it has sent and
   for all 32 credits, finishes the retire line on offer and then changes
   clock. The drain takes about as long as the transport's longest fill
   latency.
#. While the block is held, its ``get_valid``, ``fill_ready`` and ``ret_valid``
   are low and it ignores ``fill_valid`` and ``get_credit``. Move the transport
   and the DRAM controller to the new PLL output now.
#. Write ``MODE_CTRL`` with the target in bit 0 and bit 2 set (0x0005 for 200G,
   0x0004 for 400G). ``MODE_STATUS`` returns to running (bits 3:1 zero) and the
   core ports resume.

The host port keeps working during the switch, but reads of lines that have
not landed wait until the fills resume. A ``MODE_CTRL`` write that does not fit
the state (a start while not running, or a resume while not held) is refused
and sets ``MODE_STATUS`` bit 4. No reset alone changes the mode. A core reset
while the block drains, or once it is drained, returns it to running in the old
mode, and software starts the switch again. A core reset after the clock has
started to change leaves the block switching or held, and software resumes as
above.

Link restart after a core reset
===============================

A core reset alone needs no reset or action on the transport.

* The block keeps its credit count through the reset and counts the credits
  that the transport returns during it. Credits stay exact as long as the
  transport neither loses a get nor returns a credit twice. A transport reset
  that loses gets also loses their credits, and only a full reset of the block
  restores 32.
* ``fill_ready``, ``get_valid`` and ``ret_valid`` fall at the edge at which
  the core enters reset and stay low until it ends, so the transport holds its
  fills and the DRAM controller sees no retire line in the reset. The last get,
  fill and retire line can be taken at that edge, and a fill taken there is
  discarded by the reset.
* The fill epoch (the top four bits of the tag, ``get_data[127:124]`` and
  ``fill_tag[14:11]``) advances as the reset ends. Fills of gets sent before
  the reset are then accepted and dropped without being written, and are
  counted in ``CNT_DROP``.
* The epoch has 16 values. The transport must deliver every fill before the
  fifteenth core reset that follows its get, or a stale fill could match the
  current epoch again.
* A core reset clears ``RKEY_LO`` and ``RKEY_HI``, so gets sent after it carry
  a zero key until software writes them again. Software should rewrite them as
  soon as the reset ends.
* Pages that were filling are fetched again on their next read, with new gets
  under the new epoch. The get sequence number continues across the reset.

Register ring
=============

The ring is a daisy chain of 16-bit nodes on ``clk_ring``. Each engine's
``ring_out_*`` feeds the next node's ``ring_in_*``, and the last node returns
to the ring controller. A command is a header word and a data word. The
header's ``hops`` field counts the nodes to pass before the target, so the
first node after the controller is reached with 0 and at most 16 nodes are
addressed. Each node decrements ``hops`` as it forwards, and the target sends
the header on with ``done`` set, and for a read with the register's value in
the data word.

For example, on a ring of controller, engine 0 and engine 1, a read of engine
1's ``MODE_STATUS`` is sent as header 0x0411 (read, hops 1, address 0x011) and
any data word. Engine 0 forwards it as 0x0011, engine 1 reads the register and
sends 0x8011 with the value, and engine 0 passes both words unchanged. A write
of 0x0003 to engine 0's ``MODE_CTRL`` is sent as 0x4010 and comes back as
0xC010.

A core register access takes some tens of ring cycles. A node delays every
arriving word by four ring cycles and holds up to two commands (four words),
and a command that finds no room is dropped. Software must keep at most one
command in flight on the ring.

Every node of a ring and the ring controller must take the same
``rst_ring_n``. A node whose reset takes effect while it sends a command can
leave the header without its data word, and the next node, which is in reset
as well, drops it. A command cut by a ring reset is therefore dropped whole.

Keep-out
========

The keep-out for the NIC's process and thermal monitor is x 88.572 to
118.572 um and y 0 to 30 um from the block's lower left corner. The block has
no cells there and no shapes on M1 to M5, and the LEF leaves those layers
open over it, so the top can place the monitor against the south edge and
route to it on M1 to M5. M6 to M9 belong to the block there as everywhere
else (the M6 mesh, M7 signals and the M8 and M9 straps cross it), so nothing
of the top may be routed over the block on those layers.

Power
=====

The supply pins are ``VDD`` and ``VSS``, 20 straps each on M9, 1.6 um wide,
running the full height of the block 10.8 um apart, with ``VSS`` 3.2 um west
of each ``VDD``. The NIC's grid must reach every strap. The block's own
static drop, fed at those straps, uses 1.58% on ``VDD`` and 1.73% on ``VSS``
of the specification's 3% per rail (run route-12-18). The drops of the two
levels add, so the NIC's grid up to the straps has 1.42% on ``VDD`` and 1.27%
on ``VSS`` left.

Pin order of the wide ports
===========================

The three 512-bit buses are placed in bit order by the floorplan, on the
kit's tracks, 0.288 um apart. The order of every bit, with its edge, layer
and position, is in ``doc/pin_order.csv``, written by ``flow/pin_order.tcl``
from the final database of run route-12-18 (``make pin-order`` writes it
again). Positions are the centres of the pins in R0, from the lower left
corner of the block.

.. list-table::
   :header-rows: 1

   * - Bus
     - Edge, layer
     - Order
     - Pitch (um)
     - First and last bit (um)
   * - ``host_rsp_data[255:0]``
     - north, M5
     - bit 0 at the west
     - 0.288
     - 1.932, 75.372
   * - ``host_rsp_data[511:256]``
     - north, M5
     - bit 256 at the west
     - 0.288
     - 131.484, 204.924
   * - ``fill_data[511:0]``
     - east, M4
     - bit 0 at the south
     - 0.288
     - 7.068, 154.236
   * - ``ret_data[511:0]``
     - west, M4
     - bit 0 at the south
     - 0.288
     - 5.100, 152.268

The host request, snoop and response control pins sit between the two halves
of ``host_rsp_data``, over the block's hub. ``fill_tag``, ``fill_valid`` and
``fill_ready`` follow ``fill_data`` to the north, and ``ret_addr``,
``ret_last``, ``ret_valid`` and ``ret_ready`` follow ``ret_data``.

Hand-off views
==============

``make views`` builds every view from the final database into
``build/flow/views``. One OpenROAD session for each mode and corner writes
its setup and hold models (about 90 s on one thread), and one session for
each mode writes its constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``isonoe_rpf.gds``
     - Layout, with the kit's cells and the SRAM macros as black boxes.
   * - ``isonoe_rpf.lef``
     - Abstract: outline, pins, obstructions on M1 to M9 with the keep-out
       open on M1 to M5.
   * - ``isonoe_rpf_MODE_CORNER_setup.lib``
     - Timing model for setup checks at the top, for each mode (400g, 200g,
       shift) at SS, FF and TT. Clock-to-output delays are the latest
       arrivals, and the input setup arcs take the capture clock early and
       the data late.
   * - ``isonoe_rpf_MODE_CORNER_hold.lib``
     - Timing model for hold checks at the top, for the same modes and
       corners. Clock-to-output delays are the earliest arrivals, and the
       input hold arcs take the capture clock late and the data early.
   * - ``isonoe_rpf.v``
     - Final netlist, with the scan chains stitched.
   * - ``isonoe_rpf_CORNER.spef``
     - Parasitics of the final layout, one file for each corner (the kit
       has one extraction corner, so the three are the same extraction).
   * - ``isonoe_rpf_MODE.sdc``
     - The block's constraints of each mode as read on the final layout,
       with the reference pins of the port budgets written out.
   * - ``isonoe_rpf_pin_order.csv``
     - Pin order of the wide ports, as ``doc/pin_order.csv``.

The Liberty models are written by OpenROAD's ``write_timing_model``, each in
a session with one corner, because with several corners loaded the fast model
gets the slow clock-to-output delays. Left to itself, ``write_timing_model``
gives a model that differs from the block's own timing, so the session
changes three things.

* The driving cell of the constraints is left out, because
  ``write_timing_model`` would count it into every arc, through the clock pins
  too, which hides hold at the top.
* The output load of the constraints is left out as well.
  ``write_timing_model`` takes the ``set_load`` off the outputs but keeps the
  delays that were computed with it, and its load tables then add that load a
  second time. Without it, the tables add the top's load once.
* ``write_timing_model`` sets every ``set_timing_derate`` aside, which left
  the models without the block's on-chip variation. The session therefore
  writes its delays to SDF, scales them there by the derates of the
  constraints (0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on
  the SRAM macros), and reads them back as annotated delays before the model
  is written. The SDF is a scratch file in ``build/flow/views_sdf`` and is
  deleted again.

The models therefore carry the block's 5% on-chip variation. The top must not
derate the block's arcs a second time, so it sets a derate of 1.0 on the
``isonoe_rpf`` cell of the model.

A Liberty arc holds one delay, and the derate that is pessimistic for setup
is optimistic for hold, so each mode and corner has two models. The top must
time setup with the setup model and hold with the hold model, at SS and at FF
(in OpenSTA, ``read_liberty -max`` with the setup model and ``-min`` with the
hold model). Neither model is safe for the other check. At FF in 400g the
earliest arrival at an output comes 12% to 15% before the latest (243
against 283 ps at ``get_valid`` with 4 fF, run route-12-13), and at
``host_req_ready``, ``host_rsp_valid`` and ``host_snp_ready`` more than 50%
before it, so a hold check at the top on the setup model would be optimistic
by that much. Both models also carry the other kind of input arc with the
same values, but only the arcs of their own kind are checked.

``write_timing_model`` builds the input setup and hold arcs from max and min
paths as each check needs, but it builds the clock-to-output arcs from the
latest arrival alone. When the early delays of the SDF were halved, the input
arcs and the ``min_clock_tree_path`` arcs moved and every clock-to-output
table stayed as it was (400g at FF, run route-12-13). The session therefore
writes the setup model with ``write_timing_model`` and derives the hold
model from it. Each clock-to-output table is moved by the difference between
the earliest and the latest arrival of that output, clock and edge, both
timed in the same session. A second model written on early delays alone
would not do, because ``write_timing_model`` would then take the latest of
the early paths. ``host_req_ready``, ``host_rsp_valid`` and
``host_snp_ready`` are each launched by their own flop and by two reset
synchronizer stages, and at FF the latest early path to ``host_req_ready``
arrives at 472 ps, 242 ps after the earliest.

``tests/liberty_check.sh`` (run by ``make signoff``) compares both models of
each mode at SS and FF with the block's own timing on the final database, and
fails on a difference above 1%. The setup model is compared with the input
setup of 12 inputs and with the latest arrival at every output. The hold
model is compared with the input hold of the same inputs and with the
earliest arrival at every output, with early derates. An arc that one side
has and the other lacks fails as well. The check takes about seven minutes
for the three modes at both corners. In shift both
the model session and the check move the case on ``scan_en`` from the port
to the scan flops' SE pins (``flow/shift_gates.tcl``), because OpenSTA passes
no clock edge through a clock gate whose SE is held at 1 and would leave the
registers behind the gates, the first flops of some chains among them,
untimed.

What was not checked
====================

* The SRAM macros have typical views only, so every timing figure of the
  block and its models rests on them with a 10% derate and is an estimate.
* The setup and hold models were compared with the block's own timing at 12
  inputs and at every output in each mode at SS and FF
  (``tests/liberty_check.sh``, run route-12-18). The setup models agree
  within 0.87% and the hold models within 0.63%, both at
  ``ring_out_data[4]`` at FF. The other inputs and the TT models were not
  compared.
* The hold model moves each clock-to-output table by one offset, so its
  slope against the output load is the latest path's, taken at the late
  derate. The check compares the models at the constraints' output load
  (4 fF) only.
* Placement in MY, and any top-level timing with these models.
* The mode-switch simulation on the routed netlist carries SDF delays on
  the clock mux path only, and the rest of the netlist runs at zero delay.
  Its pulse check fails on the steady high phases of ``clk_fast``, which the
  mux path leaves 0.7 ps (SS) and 1.1 ps (FF) short of 555.5 ps (run route-12-18)
  (``runs/mode-switch-routed.rst``).
