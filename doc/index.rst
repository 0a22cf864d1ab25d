Gossau-BHS
==========

Gossau-BHS is the beam-hopping multicast scheduler of a regenerative payload
processor. It contains eight hopper partitions and the top logic around them,
in ASAP7 at 800 MHz.

* `Gossau-BHS specification <spec.rst>`_ describes the units, pipeline,
  memories, budgets, clocking, floorplan, power grid, scan and verification plan.
* `Gossau-BHS interface <interface.rst>`_ gives the ports, timing, register map
  and reset behaviour that the testbench checks, and defines the bench figures.
* `Gossau-BHS design review <design_review.rst>`_ lists the findings against the
  first plan, their fixes and the tests that cover them.
* `Gossau-BHS protocol models <protocol_models.rst>`_ describes the Murphi
  models of the release messages and the hopper pipeline and what they found.
* `Top floorplan and power grid <floorplan_top.rst>`_ derives the die, channels,
  strips, pins, straps and bump array of the top.
* `Top clock tree and routing <clock_route_top.rst>`_ describes the top's clock
  trunk and spines, how its registers are balanced against the hoppers, and the
  routing and ECO stages.
* `Gossau-BHS integration notes <integration.rst>`_ give the outline and pins,
  port budgets and clock latency, reset and credit rules, power hookup, scan,
  revisions and hand-off views for the chip that takes the block.
* `Gossau-BHS releases <releases.rst>`_ gives what each release changed, its
  commit, its release run and its main figures.
