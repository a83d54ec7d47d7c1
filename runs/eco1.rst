ECO trial 1: mending the routed database of full run 2
======================================================

flow/eco.tcl (commit d932505 with the fixes of that session up to 86924dd) on
a copy of full run 2's routed database (5_route.odb), twelve threads, in a build
folder of its own. Stopped by hand during the detailed router's first pass.

What it did
-----------

After extraction (the flow's RCX rules) and the functional sign-off
constraints read on the extracted tree, its timing agreed with the sign-off
run: worst setup -7.2 ps at SS (sign-off -7.9 ps), worst hold +5.5 ps at FF
(sign-off +5.5 ps), 86 pins over the slew limit (sign-off 86).

.. code-block:: text

   eco: clknet_1_0_1_fe_clk: 19 loads over 90 ps, buffer eco_clock_122414 at (16.7, 52.8) um, 153.4 um from the driver
   eco:   repeater eco_clock_222415 at (54.7, 53.2) um
   ...
   eco: net10197: 6 loads over 90 ps, buffer eco_clock_522418 at (477.3, 55.3) um, 153.4 um from the driver
   eco: net10196: 3 loads over 90 ps, buffer eco_clock_922422 at (62.3, 58.6) um, 148.8 um from the driver
   eco: fe_clk_cleaned_port_buffer: BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 73.9 ps at its registers before
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 162 hold buffers.
   eco: after the repairs, routed parasitics outside the touched nets: worst setup 5.1 ps, worst hold 5.1 ps, 7 slew and 0 capacitance violations
   eco: 310 nets to route again

The three long fe_clk trunk wires got a buffer at their far leaf buffers and
three repeaters each; the cleaned port registers' clock buffer was enlarged;
repair_design and setup repair took the signal slews and the -7.2 ps path;
hold repair added 162 buffers where the faster west and east fe_clk branches
moved hold. The step for the reset synchronizers matched no instance, since
the database keeps the brackets of ``stage_q[0]`` escaped; the pattern now
accepts them and the step fails when it finds none.

Where it stopped
----------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:03:22, memory = 41008.36 (MB).
       Completing 30% with 1338707 violations.
       Completing 50% with 1338707 violations.
       elapsed time = 00:09:19, memory = 42061.19 (MB).

The detailed router took the whole die again and reported 1.34 million
violations after its first batch, against 6,837 at the same point of full run
2's routing from scratch; memory stood at 42 GB. Global routing of the touched
nets printed nothing, so the guides of the untouched nets after the
incremental global route are the first suspect; this was not looked into
further in this session. The run was stopped, and the ECO stage was taken out
of the chain to the final stage: it now writes 5_4_eco.odb and nothing reads
it.

Not run
-------

Fill, the final report and sign-off of an ECO'd layout. The misses it was
meant to mend stand in signoff/pending.
