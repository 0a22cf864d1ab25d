003 Hopper scan inputs open before stitching
============================================

The flow must stop on an unconstrained endpoint, so we ran the layout stages
with the router's strict mode, which ends a stage on any such finding. The
global placement stage stopped, and the timer's own check gave::

    Warning: There are 5992 unconstrained endpoints.

The scan swap left every SI open until the chains are stitched after global
placement, so every scan flop had an endpoint without a path. The same run
also showed that the global placement resized and buffered the netlist, which
made the stitched netlist differ from the scan-inserted one that utilization
and equivalence are judged on.

Fixes, both in the layout scripts:

* The scan swap connects each SI to its own flop's QN. Every SI is then timed,
  and each QN already carries the single SI load that stitching gives it.
  Stitching moves the SI to the chain.
* The global placement weights nets by timing but leaves every cell as it is.
  Buffering and sizing happen in the detailed placement stage.

The layout scripts now also stop without the strict mode: the constraints must
read without a warning (a query that matches nothing only warns in the timer),
``check_setup -unconstrained_endpoints`` must be empty after stitching and
after placement, every supply pin must be connected, and macros must be fixed,
inside the core and apart.

============================================  ==========  ==========
Figure                                        Before      After
============================================  ==========  ==========
unconstrained endpoints at global placement   5,992       0
cell area change in global placement          +2.9%       0
utilization of the stitched netlist           51.4%       50.1%
WNS after placement, SS                       +106.7 ps   +145.6 ps
============================================  ==========  ==========

A copy of the constraints with one misspelt port (``scan_enable``) stopped the
floorplan stage::

    Error: floorplan.tcl, 12 constraints: [WARNING STA-0366] port 'scan_enable' not found.

The strict mode itself is not used in the flow, because it also ends every
stage before repair on the setup and slew misses that repair is there to fix.
The "before" figures come from a snapshot of the RTL taken before its commit,
so they compare the flow settings only roughly.
