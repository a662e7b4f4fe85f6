Tile run 003: synthesis without SLVT
=====================================

This run took the RTL of 05:18 (carry-save lanes, copied aside so that it
stayed fixed during the run), propagated constants across module boundaries
and mapped to LVT and RVT only. Placement, scan and the checks were as in
run 001.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 003
   * - synthesized cells
     - 35,848
     - 32,968
   * - synthesized standard-cell area
     - 4,524 um2
     - 4,395 um2
   * - placed cells, area
     - 36,140, 5,007 um2
     - 33,749, 4,895 um2
   * - utilization
     - 62.4%
     - 61.7%
   * - SLVT share
     - 30.9%
     - 0.6%
   * - WNS / TNS, slow corner
     - -23.5 ps / -549 ps
     - -86.5 ps / -5,175 ps
   * - failing endpoints
     - 47
     - 105 (58 accumulate, 46 lane, 1 queue)
   * - CI check (constraints, SRAMs, supplies)
     - 4,722 failures
     - pass

The SLVT share is now far under the cap, and the slack is worse, as
expected: nothing had yet swapped SLVT back in on the failing paths, since
the flow repairs setup only after the tree.

Two causes stand out in the failing paths. The 46 lane endpoints are all
scan-enable pins, reached from the ``scan_en`` port through a buffer tree of
4,650 loads, which the functional SDC left free::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: g_lane[0].u_lane/stage_rows[75]$_DFF_P_
        -26.8   slack (VIOLATED)

The top holds ``scan_en`` low in functional operation, so the functional SDC
now sets it to 0 by case analysis. The SDFH scan-input checks carry no
condition, so the shift paths keep their hold checks (checked on this
database: the worst hold endpoint, a scan input at -5.4 ps, is reported with
and without the case analysis).

The accumulate endpoints are the first align-and-add stage, 29 stages from
the accumulator read select in ``u_ctrl`` through the exponent difference,
the swap decision and the magnitude adder. That path is written up for the
RTL. In the flow, a setup repair now runs before detailed placement, which
is where SLVT comes in on the failing paths (run 004).

Run times: synthesis 3:20, floorplan 2:55, placement 9:33 (global 4:34,
resize 2:18, detailed 2:41), 17:15 in all on 8 threads.
