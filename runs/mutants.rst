Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the
testbench runs must catch 85% and 70% of them. Both runs below used the sign-off command's default
draw, ``--only bench,mutants``, on Verilator builds of the RTL.

============================  ===================  ===================  ==========================
Run                           All modules          Control logic        RTL and bench
============================  ===================  ===================  ==========================
first, after the bench        21 of 30 (70%)       13 of 20 (65%)       4cd4088
after better tests            26 of 30 (87%)       15 of 20 (75%)       4cd4088, bench of 0d9b099
with the frame-start hold     passed               passed               e5ef895, bench of c459f63
============================  ===================  ===================  ==========================

Cause and fix
-------------

The first run's survivors showed what the bench did not look at. The shift outputs were read only at
the strobe, so a mutant that let them change between strobes survived: the bench now checks them in
every cycle. A shortened line-tail flush survived because no run paused the inputs after a line's
last beat with the outputs ready: a backpressure frame now does, and every state beat's latency is
checked there. A stuck bit of the vertical search's last row survived at heights of 128 and 2,048,
whose H - 33 has no zero in its low bits: the matcher run now has 128 x 136 frames with near ties.
The strobe time is now checked against the specification's table, which caught a mutant of the
horizontal result's valid bit.

Survivors left
--------------

``u_profile.s1_valid`` and ``u_profile.write_valid`` without their reset, and
``u_flow_ctrl.cg_config_en`` without its reset, cannot show at the ports: each loads its reset value
on the first clock edge of a reset that lasts at least four cycles with the branch gates open.
``u_profile.in_frame`` feeds only the profile's busy flag, which the flow controller's own frame flag
covers. The matcher's ``write_blocked`` mutants act only at two lanes with W = 128, where row
writes can wait (specification, section Row-write interlock), and are exercised by
``make sim-lanes2``, which the mutant check does not run. The term ``v_valid_pipe != 0`` is
redundant with ``v_run``, and a stuck ``h_shift`` bit is masked by valid bits while no search runs.
