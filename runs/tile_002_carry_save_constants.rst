Tile run 002: constants kept behind module boundaries
======================================================

The RTL of 04:54 builds each lane from Baugh-Wooley partial products that
are shifted and zero-padded into a generic carry-save module
(``mxu_carry_save_tree``), with a constant row for the sign corrections.
Synthesis was the first with SLVT kept out. The run was stopped at the
floorplan, where the cause was plain.

::

   [INFO RSZ-0042] Inserted 7442 tie TIELOx1_ASAP7_75t_L instances.
   Chip area for top module '\mxu_tile': 11406.272880

With every module kept (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``) Yosys cannot push the zero padding into the
carry-save module, so the compressors on constant inputs and 7,442 tie cells
stayed. ``SYNTH_OPT_HIER = 1`` now propagates constants across module
boundaries while the modules stay.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - standard-cell area
     - lane (tree included)
   * - modules kept, no constant propagation (this run)
     - 42,982
     - 5,788 um2
     - 10,845 cells, 1,543 um2
   * - ``SYNTH_OPT_HIER = 1`` (run 003, with the lane edits of 05:18)
     - 32,968
     - 4,395 um2
     - 6,731 cells, 942 um2

Run 003 also carries small lane edits made in the meantime, so the
comparison is close but not exact. Nothing after the floorplan was run with
this netlist.
