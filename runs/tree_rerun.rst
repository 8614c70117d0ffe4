tree_rerun
==========

The tree stage of commit ``37abf54`` (with the register-file input hold
chains of ``d9ba68b``) run on the placed and stitched database of a clean
clone of ``37abf54`` built from an empty folder, 8 threads, to measure the
stage against :doc:`rebuild_pass`. Every stage before the tree gave the
same figures as :doc:`rebuild_pass` (placed setup -148.1 ps, tree before
repair -242.7 ps, first setup repair -14.7 ps on ``u_sched0.tbl_data[10]``).

Hold at the register files
--------------------------

The chains at the register-file input pins went in three rounds::

    macro hold round 1: 473 endpoints below 15 ps
    macro hold: one BUFx2_ASAP7_75t_R adds 20.0 ps at FF and 50.2 ps at SS
    macro hold round 1: 1118 buffers, 0 endpoints short of setup room
    macro hold round 2: 108 endpoints below 15 ps
    macro hold round 3: 1 endpoints below 15 ps
    macro hold: 1263 buffers

``repair_timing -hold`` then started at -14.7 ps where :doc:`rebuild_pass`
started at -45.6 ps, and the register-file write data pin that held it at
-30.5 ps for an hour was cleared::

        0 | 0 |    0 | 0 | +0.0% | -14.714 | -165.523 | u_sched1.u_reconv.r4_mask_data[37]$_DFF_P_/D
      100 | 0 |  139 | 0 | +0.1% |   1.782 |    0.000 | u_sched0.u_reconv.u_rmask_ram1.u_macro/wdata_in[0]
      500 | 0 |  168 | 0 | +0.2% |   4.080 |    0.000 | stage1_tbl_data[15]$_DFFE_PP_/SI
     1750 | 0 | 1254 | 0 | +0.6% |   4.080 |    0.000 | stage1_tbl_data[15]$_DFFE_PP_/SI

From pass 500 on, hold was met (+4.1 ps) but short of the stage's 15 ps
margin on a scan input, and repair kept adding buffers without changing
the worst slack, past its bound of 800 passes. The stage had run 80
minutes at pass 1,750 and was stopped in this loop,
so the stage time, global routing and the rest were not reached.

Reading
-------

The chains remove the cause of the hour lost in :doc:`rebuild_pass`, but
the hold repair after them still has no working bound: it chases the
margin on the last endpoint. The next change is to end hold repair once
hold is met at both corners with its margin on the register-file and port
paths, and to give the scan shift paths, which run at the shift clock,
their own smaller margin.
