Frozen-layout check on bad inputs
=================================

``scripts/check_frozen.tcl`` holds an ECO database to its start where sign-off's ``frozen``
check cannot: the SRAM placement, every shape of the supply grid below TopMetal1, and the 3% of
instances that the ECO may add or move. To see it fail, copies of the routed base of *Routed
base with fitted wire parasitics* were edited in OpenROAD and compared with the unchanged base::

   TFM_FROZEN_START=BASE/6_final.odb TFM_FROZEN_FINAL=CASE/6_final.odb \
     openroad -no_init -exit -threads 2 scripts/check_frozen.tcl

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Final database
     - Exit
     - Lines printed
   * - the base itself
     - 0
     - 36 PASS lines, ``FROZEN PASS``
   * - table 1 moved 10 um, a 2P macro flipped to R0, one macro set PLACED
     - 1
     - ``FAIL  SRAM u_table_1.u_mem: was ... at 1021.44 869.4 R0 FIRM, is ... at 1031.44 869.4 R0 FIRM`` and two more, ``FROZEN FAIL: 3 failed``
   * - one Metal5 strap over an SRAM deleted
     - 1
     - ``FAIL  grid VDD Metal5: 1 of 5411 shapes gone, 0 new``, ``FROZEN FAIL: 2 failed``
   * - 1,300 cells moved
     - 1
     - ``FAIL  instances: 0 added and 1300 moved of 41501 in the start, at most 1245 (3%)``
   * - 700 cells added and 600 moved
     - 1
     - ``FAIL  instances: 700 added and 600 moved ...``
   * - 645 cells added and 600 moved
     - 0
     - passes: the limit is inclusive
   * - a missing file, a file that is not a database, no TFM_FROZEN_FINAL, no SRAM, no VSS straps
     - 1
     - ``FAIL  final database ... does not exist``, ``... cannot read``, ``TFM_FROZEN_FINAL is not set``, ``no SRAM macro (RM_IHPSG13_*) in the start database``, ``supply net VSS has no special wires in the start database``

On the closed base against itself it counts 41,386 instances, so the ECO may add or move 1,241
of them. The edited copies were made by a scratch script that is not part of the project.
