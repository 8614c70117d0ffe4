balance_trial
=============

The tree stage of :doc:`capture_pass` run again on the same placed
database with ``clock_tree_synthesis -balance_levels``, which keeps the
number of buffer levels alike on both sides of clock gates. The reason was
:doc:`readback_pass`: the gated stage registers are clocked up to 45 ps
after the free flops on average, and the worst setup classes launch from
them.

The tree that it built was the same. The branch report after the tree read
the same figures in both runs::

    after the tree, slow: 73 branches, sink mean 374.7 ps, branch means from -47.2 to +45.3 ps
    after the tree, fast: 73 branches, sink mean 235.1 ps, branch means from -31.5 to +22.1 ps

and so did setup repair (-18.0 ps, then -2.3 ps on
``u_sched0.tbl_data[9]``) and the register-file hold chains. The run was
stopped there, and the option was not taken into the flow.
