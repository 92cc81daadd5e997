==========
Isonoe-RPF
==========

Isonoe-RPF is the remote page fetch engine of one port of a 400G
memory-disaggregation NIC, built from SystemVerilog to GDS in ASAP7 at 900 MHz.

* `Specification <specification.rst>`_ gives the design, its floorplan and
  clocking, and the derivation of its sizes and margins.
* `Interfaces <interface.rst>`_ gives the ports, registers and the outcome of
  every request, and is the reference for the testbench.
* `Design review <design_review.rst>`_ lists the failing cases found in the
  plan, their fixes and the runs that cover them.
* `Integration notes <integration.rst>`_ are for the NIC top-level owner.
* `Flow <flow.rst>`_ describes how the implementation flow is run.
* `Protocol models <models.rst>`_ gives what the two Murphi models check and
  what they leave out.
