CI 001: own checks held to the pending list
===========================================

``scripts/own_check.sh`` runs one of the project's own checks in CI and
lets a failing item through only when ``signoff/pending`` lists it. It was run
on three made-up check outputs to see each way it fails:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``FAIL utilization`` with its summary line, key listed
     - exit 0, "floorplan_mxu_tile_utilization fails and is listed"
   * - the same under a prefix whose key is not listed
     - exit 1, "floorplan_mxu_tile_x_utilization fails and is not listed"
   * - ``FAIL utilization`` without the summary line
     - exit 1, "the check ended without its summary line"

A clean clone of ``890d657`` then ran ``.ci/run`` with its 7 steps, the
floorplan check of the placed tile among them (utilization 61.5% failing
and listed).
