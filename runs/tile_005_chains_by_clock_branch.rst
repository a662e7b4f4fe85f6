Tile run 005: scan chains ordered by clock branch
==================================================

A trial clock tree on the run 004 database (stock tree settings, the SDC
read again against the built tree in the tree hook) could not repair hold.
The tree balances the 25 gated branches against the free one only coarsely
(latency 177 to 420 ps, skew 242 ps), and the chains, stitched by location
alone, stepped between branches at almost every flop, so thousands of shift
paths ran from an early branch into a late one::

   [INFO RSZ-0046] Found 6073 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   wgt_valid_port$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  299.4  271.5  -27.9 (VIOLATED)

The stitching now takes the flops branch by branch (the net on each flop's
clock pin before the tree), walks each branch in 5.4 um bands, orders the
branches west to east and cuts the sequence into four chains. The chains
cross from one branch to another 25 times in all (8, 6, 7 and 4), and are
still balanced to one flop. Same RTL and settings as run 004 otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - WNS / TNS at placement, slow corner
     - -5.9 ps / -48.5 ps
     - -0.6 ps / -2.5 ps
   * - worst hold at placement, fast corner
     - -4.9 ps (a scan input)
     - -2.2 ps (a port register)
   * - hold endpoints after the trial tree
     - 6,073
     - 5,061
   * - hold buffers inserted
     - 9,106, worst still -27.9 ps
     - 4,023, all met (worst +14.2 ps with 15 ps asked)
   * - setup after the tree and repair
     - -39.4 ps, clock gate enable from ``act_valid``
     - -5.0 ps, same endpoint
   * - cells, area after the tree
     - 43,690, 5,857 um2
     - 39,823, 5,579 um2
   * - utilization after the tree
     - 67.3%
     - 65.7%
   * - trial tree run time
     - 15:06
     - 9:06

The remaining setup miss is the clock gate in front of the activation port
registers, whose enable comes straight from the ``act_valid`` port while the
gate itself is clocked near the root of the tree (181 ps against a mean of
346 ps). It is written up with the accumulate path for the RTL, and the
tree settings (wire model on M5, SRAM clock pins, gate placement in the
tree) are the next work in the flow.

Run times of run 005 on 8 threads: synthesis 3:17, floorplan 2:57,
placement 11:34, trial tree 9:06.

Not yet run: the tree with its own settings, routing, views from the
routed tile, IR drop, the scan shift simulation over the new chain order.
