=============================
Isonoe-RPF integration notes
=============================

The NIC carries two Isonoe-RPF engines, one per port. Each is a flat hard block,
``isonoe_rpf``, of 226.58 x 317.25 um at 16 slots after placement (the
final outline is in the LEF). The
host port faces north, the RDMA get and fill ports east, the retire port west,
and the ring, clock, reset and test pins are on the south edge on either side
of a 30 x 30 um keep-out at the middle of that edge. The keep-out is left free
of cells and of M1 to M5 shapes for the NIC's process and thermal monitor,
which can be reached from the south on those layers. Signals inside the block
use M1 to M7, and the supply pins are on the M8 and M9 straps. Ports, registers
and behaviour are specified in *Isonoe-RPF interfaces*.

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
reset is asserted, because the block's resets are synchronous.

The get, fill and retire ports are timed on the block's core clock, which is
``clk_fast`` in 400G mode and ``clk_slow`` in 200G mode. The transport and the
DRAM controller must run on the same PLL output as the block in each mode. Both
``clk_core`` and ``clk_host`` reach their sinks at most 350 ps after the pin at
SS (with at most 80 ps of skew), and the Liberty models include that insertion.
The port budgets of the NIC side are these shares of the period, counted from
the mean clock arrival at the block's port registers.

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

Resets
======

``rst_core_n``, ``rst_host_n`` and ``rst_ring_n`` are active low and may be
asserted asynchronously. Each is synchronized inside the block. Their minimum
lengths and what each does alone are given in *Isonoe-RPF interfaces*, section
Resets.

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
cycles after ``rst_host_n`` falls, and for about four core and three host
cycles after ``rst_core_n`` falls, and requests taken then are discarded as
well. A ring reset alone loses a command in flight.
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
* ``fill_ready`` is low during the reset, so the transport holds its fills.
  The fill epoch (the top four bits of the tag, ``get_data[127:124]`` and
  ``fill_tag[14:11]``) advances as the reset ends. Fills of gets sent before the reset are then
  accepted and dropped without being written, and are counted in
  ``CNT_DROP``.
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
command in flight on the ring. A command cut by a ring reset is dropped whole.

Hand-off views
==============

The Makefile builds the hand-off views from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of ``isonoe_rpf``.
   * - LEF
     - Abstract with outline, pins, the keep-out and routing obstructions.
   * - Liberty
     - Timing model for each mode (400g, 200g, shift) at SS and FF.
   * - Verilog
     - Final netlist, with scan chains stitched.
   * - SPEF
     - Extracted parasitics of the final layout.
   * - SDC
     - The block's constraints for each mode.
   * - pin order
     - ``handoff/pins.csv``, generated by the flow.

The pin order of the three wide ports (``host_rsp_data``, ``fill_data`` and
``ret_data``) is set by the flow. Each bus is placed in bit order, from south to
north on the east and west edges and from west to east on the north edge, and
the two halves of ``host_rsp_data`` sit on either side of the other host pins,
each over its own crossing macros. The order is listed, one row per pin with
its edge and position, in the generated file ``handoff/pins.csv``, which the
NIC's routing to each engine follows.
