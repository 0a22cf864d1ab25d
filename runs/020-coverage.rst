020 Line and branch coverage of the top
=======================================

``signoff run signoff/bhs_top.toml --only coverage`` runs the twelve bench runs
on the RTL with coverage on and counts lines and branches (both arms of each
``if`` and ``?:``, each ``case`` item) over all runs together, with a module's
instances counted once. The bar is 90% of each.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - Lines
     - Branches
     - Not reached
   * - With the protocol-model cases
     - 98.88% (879 of 889)
     - 98.04% (400 of 408)
     - 8 lines of ``uncovered.txt``
   * - With the tests below and two exclusions
     - 100% (884 of 884)
     - 100% (404 of 404)
     - none, 2 points excluded

The check reports::

    PASS  coverage     5 of 5 items passed, 163 s
            note: 2 of 564 points left out, in bhs_top_ingress: column_clk runs only while centre_valid is high, ...
            note: 2 of 564 points left out, in bhs_top_ingress: centre_clk runs only in reset or while edge_valid is high, ...

We have no figure for the bench as it stood before this work. The first
coverage run was made while the bench's new token cover still failed, and the
check refused it::

    ERROR coverage     1 of 2 items passed, 133 s
            error run: run test=late_credit of bhs_tb does not pass: BENCH FAIL 0 mismatches, 0 bench faults, 1 bench errors, after: BENCH ERROR cycle 36822: case token_gap was never hit

Uncovered lines and what reached them
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Line in ``uncovered.txt``
     - Why no run reached it
     - Now
   * - ``bhs_reg_core.sv:129`` else of ``if (!request_sync)`` in
       ``WAIT_LOW``
     - Every core reset was long enough for the register-port side to drop
       its request before the core side left reset
     - ``test=core_reset`` adds a third reset of 16 cycles, the shortest
       allowed, under a pending group write
   * - ``bhs_reg_core.sv:164`` and ``:169``, ``dropped`` set and the
       access finished without an acknowledge
     - ``reg_rst_n`` always hit the register-port side after the core side had
       finished, because every hopper access ends within a ``reg_clk`` cycle
     - ``test=reg_reset`` drops ``reg_rst_n`` one ``reg_clk`` cycle before a
       group write, so the request falls after one cycle while the core side
       is still busy (the case of DR-5)
   * - ``bhs_reg_front.sv:81`` else of ``if (!reg_req)`` in ``DONE``
     - The bench always dropped ``reg_req`` at the first edge with ``reg_ack``
     - ``test=registers`` holds ``reg_req`` one and two ``reg_clk`` cycles
       past the acknowledge
   * - ``bhs_top_ingress.sv:233`` and ``bhs_top_release.sv:151``,
       ``low_full`` into the upper half of ``DESC_COUNT`` and ``TOKEN_COUNT``
     - No run took 65,536 descriptors or tokens
     - ``test=backpressure`` ends with 65,600 unicast descriptors over four
       hoppers, one token each, and reads both counters
   * - ``bhs_top_ingress.sv:142`` else of ``if (centre_valid)``
     - Excluded: ``column_clk`` runs only with ``centre_valid`` (or ``scan_en``,
       held at 0 in function)
     - Exclusion
   * - ``bhs_top_ingress.sv:230`` else of ``else if (edge_valid)``
     - Excluded: ``centre_clk`` runs only in reset or with ``edge_valid`` (or
       ``scan_en``)
     - Exclusion

Notes
-----

The two exclusions sit in ``signoff/bhs_top.coverage.toml``, which
``signoff/bhs_top.toml`` does not include yet. The second row was run through
a copy of the configuration in the build folder that adds the include, so the
committed configuration alone still reports the two hold branches as not
reached, still far above the bar.

The first of the two runs took 152 s in the check and the second 163 s,
because ``test=backpressure`` grew by 65,600 descriptors.
