Sousel-SCHED
============

`sched` is the packet-mode crossbar scheduler of the 16-port PCIe 6.0 and CXL
switch, built flat in ASAP7 at 900 MHz. Its documents are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Sousel-SCHED interface <interface.html>`_
     - ports, descriptor format, registers, scheduling, pipeline and resets,
       as seen at the ports
   * - `Sousel-SCHED block plan <plan.html>`_
     - units, pipeline, timing budgets, clock tree, floorplan, power grid,
       scan, size estimate, verification and sign-off
   * - `Integration notes <integration.html>`_
     - what the logic around the block must do, port budgets and hand-off
       views
   * - `Design review <design_review.html>`_
     - the faults found in review, their fixes and the runs that cover them
