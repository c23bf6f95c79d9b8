Run pd8: macro clocks on the routed design
==========================================

Run pd3 fed each bank's macro clock gate from one tree level above the bank
registers and passed the clock check on placement estimates, with the macros
8.2 ps or more ahead of the registers that launch into them. On the routed
design of run pd7 the clock check failed, with the registers of the training
queue, which sit behind clock gates of their own, ahead of the macros of
banks 0, 1 and 4.

.. code-block:: text

   clock tree check of 6_final (extracted), functional mode
   clk   slow       10337     170.3     188.9     200.2        1074        10.7
   u_bank4.u_sram_meta.u_macro      slow       178.2           187         170.3       -7.9
   clock tree check FAIL: 10 failed

Run pd8 feeds the macro clock gates from two tree levels above the bank
registers, and its routed design passed the same check with every macro at
least 8.3 ps ahead.

That check was wrong on routed designs. The clock script extracted the wires
without ``-for_timing``, which leaves the timer on parasitics that are never
estimated, so the latencies came out about 90 ps short: a mean of 190.4 ps at
the slow corner, where sign-off run so2 found 280.2 ps on the same layout. The
script now extracts for timing. Its figures on the database of so2 then agree
with sign-off's, and the macros lead by 19.9 ps or more.

.. code-block:: text

   clock tree check of 6_final (extracted), functional mode
   clk   slow       10337     269.8     280.5     293.3        1074         9.6
   clk   fast       10337     158.6     170.2     181.2        1074         7.3
   u_bank7.u_sram_value.u_macro     fast       138.7           311         158.6       19.9
   clock tree check PASS

=============================================  ==============  ===============
Figure (pd8, 6_final)                          script, before  script, fixed
=============================================  ==============  ===============
clk mean insertion delay, slow                 190.4 ps        280.5 ps
Sign-off clock_arrival_clk_func_SS (so2)       280.2 ps        280.2 ps
Port registers from the mean, slow             10.8 ps         9.6 ps
Sign-off port_skew (so2)                       10.0 ps         10.0 ps
Worst macro lead                               8.3 ps (fast)   19.9 ps (fast)
=============================================  ==============  ===============

The failure of pd7 rests on the faulty measurement, and the one-level feed was
not measured again with extracted wires. The two-level feed stays, since it
passes with margin at both corners. The earlier macro clocks ease hold at the
macro inputs: the tree and global routing inserted 4,382 hold buffers in pd8
against 5,067 in pd7.
