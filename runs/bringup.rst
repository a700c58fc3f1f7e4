Flow bring-up
=============

Runs ``bringup-1`` and ``bringup-2``, 2026-12-22, no commit yet. Before the top-level RTL existed, the hooks were brought
up on a scratch netlist with the block's exact ports, the six SRAM wrappers and about 72,000 cells of registered
multiply-accumulate logic. It lives only in the build folder. Three faults of the flow showed up, and each is fixed in
the hooks.

Scan swap refused by the database
---------------------------------

The first floorplan stopped in ``flow/scan_swap.tcl``::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L bank$_SDFFE_PN0P_
    Error: floorplan.tcl, 157 invalid command name "NULL"

``swapMaster`` only accepts a master with the same pins, and SDFH has two more (SE, SI). The script now records the
flop's D, CLK and QN nets, destroys it and creates the scan flop under the same name. The rerun swapped 3,548 flops.

Macro placer
------------

The stock stage runs ``rtl_macro_placer`` after our placement script. With our macros set to FIRM it reports
``MPL-0017 No unfixed macros`` and ``MPL-0013 Skipping macro placement``, so the positions from ``flow/macros.tcl`` stand.

Supplies of added cells
-----------------------

The CI gate failed on the placed scratch netlist::

    FAIL 46720 supply pins unconnected
    [ERROR PSM-0069] Check connectivity failed on VDD.

Every buffer that timing-driven global placement, port buffering and repair added after the grid was built had its
VDD and VSS pins on no net. ``global_connect`` now runs at the end of the scan stitch and of the setup repair. The
physical trace after global placement uses ``check_power_grid -floorplanning``, because cells are not on rows yet there.

======================================  ==========  ==========
Item                                    Before      After
======================================  ==========  ==========
flops swapped at the floorplan          0 (stop)    3,548
supply pins on no net after placement   47,376      0 (``place-1``)
======================================  ==========  ==========

The fix for the supply pins was made after the scratch run. It was first exercised by ``place-1``, where ``make ci-flow``
passed on the global placement.
