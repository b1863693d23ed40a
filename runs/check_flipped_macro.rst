Floorplan check on a flipped macro
==================================

To see the floorplan check fail, the placed database of the base run was written as a DEF and
one macro of row A was turned upside down in it, from N (R0) to FS (MX)::

   <     - u_acc_l1_ds.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 238080 1636210 ) N ;
   >     - u_acc_l1_ds.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 238080 1636210 ) FS ;

scripts/check_floorplan.tcl read both files with the kit's LEFs (``TFM_CHECK_DB`` set to
each DEF in turn).

========================  =========  ================================================
Input                     Exit code  Last lines
========================  =========  ================================================
Unchanged DEF             0          ``FLOORPLAN CHECK PASSED``
Macro flipped             1          ``MISS  u_acc_l1_ds.u_mem row A orientation MX (want R0)``,
                                     ``FLOORPLAN CHECK FAILED: 1 misses``
========================  =========  ================================================

The keep-out item still passed on the flipped macro. Row A sits on the core's top edge, so
the 10 um that an MX macro needs above its pin edge is cut to the core and the existing
blockage covers it. The orientation item is what catches this case.
