.. ===========================================================================
.. README.rst : table of flow and verification runs
.. ===========================================================================

==========
Runs
==========

Every run that decided something is listed in the table below, with the
commit it was made on. Slack is at the slow corner with the functional
constraints, 5% derates and 0.2 ns setup uncertainty. Placement runs use
ideal clocks, so their hold figures are not meaningful and are left out.
Areas are standard-cell areas without the macros (969,168 um2).

.. table:: Runs

   ======  ========  ===============  =======  =========  =========  =========  ========  =====  ============  ====================================
   Run     Commit    Stage reached    Cells    WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)    Record
   ======  ========  ===============  =======  =========  =========  =========  ========  =====  ============  ====================================
   syn1    before    synthesis        126,918  --         --         --         --        --     --            ``syn_first_synthesis.rst``
           e4998d0
   syn2    e4998d0   synthesis        112,397  --         --         --         --        --     1,731,854     ``syn_first_synthesis.rst``
   pl1     e4998d0   placement        128,843  -0.344     -0.503     --         --        --     2,087,257     ``pl_first_placement.rst``
   pl2     2761507   placement        --       +0.016     0.000      --         --        --     --            ``pl_first_placement.rst``
   syn3    7e5b866   synthesis        109,740  --         --         --         --        --     1,704,983     ``syn_first_synthesis.rst``
   pl3     7e5b866   placement        125,395  +0.014     0.000      --         --        --     2,057,833     ``pl_first_placement.rst``
   fn1     808bdac   bench, mutants   --       --         --         --         --        --     --            ``fn_bench_mutants.rst``
   so1     bfb87f3   whole sign-off   134,456  -0.060     --         -1.323     0         0      2,195,573     ``so_first_signoff.rst``
   so2     a615ad6   whole sign-off   133,707  -0.001     -0.001     +0.014     0         0      2,176,231     ``so_second_signoff.rst``
   so3     dc6417e   whole sign-off   132,374  +0.021     0.000      +0.041     0         0      2,163,948     ``so_second_signoff.rst``
   ch1     bb2a784   global route     --       -3.570     -1039      --         failed    --     --            ``cl_closure.rst``
   ch2     bb2a784   global route     --       -2.150     -589       --         failed    --     --            ``cl_closure.rst``
   cl1     fcd676d   whole sign-off   132,862  -0.036     -0.052     +0.036     0         0      2,167,667     ``cl_closure.rst``
   cl2a    7a5b00d,  global route     --       -0.512     -10.863    --         0         --     --            ``cl_closure.rst``
           undone
   cl2     ec76c38   whole sign-off   132,862  +0.143     0.000      +0.036     0         0      2,167,760     ``cl_closure.rst``
   ho2     ec76c38   hand-off views   132,862  --         --         --         --        --     2,167,760     ``cl2_signoff.txt``
   rel1    12774b1   whole sign-off   132,862  +0.143     0.000      +0.036     0         0      2,167,760     ``rel1_release.txt``
   rel1r   12774b1   release          132,862  +0.143     0.000      +0.036     0         0      2,167,760     ``rel1_release.txt``
   pw0     12774b1   power check      132,862  --         --         --         --        --     2,167,760     ``pw_power_baseline.rst``
   pw1     0922723   layout to GDS    132,862  --         --         --         --        --     2,167,760     ``pw_power_baseline.rst``
   cg1     14e8eb9   global route     --       -3.885     -374.9     --         0         --     --            ``cg_clock_gating.rst``
   va      14e8eb9,  global route     --       -1.711     -55.1      --         0         --     --            ``cg_clock_gating.rst``
           undone
   vb      14e8eb9,  global route     --       -3.683     -469.6     --         0         --     --            ``cg_clock_gating.rst``
           undone
   cg2     14e8eb9,  global route     --       -3.147     -331.5     --         0         --     --            ``cg_clock_gating.rst``
           undone
   vc      b937db1,  layout to GDS    --       -0.352     -15.186    +0.040     0         0      --            ``cg_clock_gating.rst``
           undone
   vd      b937db1,  layout to GDS    --       +0.076     0.000      +0.054     0         0      --            ``cg_clock_gating.rst``
           undone
   ve      d70e102   layout to GDS    133,459  +0.073     0.000      +0.064     0         0      2,166,760     ``cg_clock_gating.rst``
   rc1     d5e0186   bench, mutants   --       --         --         --         --        --     --            ``cg_clock_gating.rst``
   in1     d70e102,  route            --       --         --         --         0         --     --            ``fa_area_recovery.rst``
           undone
   in2     d70e102,  global route     --       -4.201     -239.2     --         0         --     --            ``fa_area_recovery.rst``
           undone
   in3     fed22a6   layout to GDS    129,072  +0.077     0.000      +0.054     0         0      2,147,693     ``fa_area_recovery.rst``
   in4     b3fcf48,  layout to GDS    --       -0.174     -5.168     +0.056     0         0      --            ``fa_area_recovery.rst``
           undone
   r11     61476c2   whole sign-off   129,072  -0.183     -0.970     +0.036     0         0      2,147,693     ``fx_signoff_correlation.rst``
   in5     916bcd6,  global route     --       -4.915     -601.1     --         0         --     --            ``fa_area_recovery.rst``
           undone
   in6     916bcd6,  global route     --       -6.122     -687.5     --         0         --     --            ``fa_area_recovery.rst``
           undone
   in7     916bcd6,  layout to GDS    127,352  -0.339     -8.673     +0.042     0         0      2,126,555     ``fa_area_recovery.rst``
           undone
   fx1     d575816   layout to GDS    --       +0.130     0.000      +0.080     0         0      2,161,040     ``fx_signoff_correlation.rst``
   fx2     d575816,  layout to GDS    --       +0.130     0.000      +0.080     0         0      --            ``fx_signoff_correlation.rst``
           undone
   fx3     724a57d   layout to GDS    130,171  +0.130     0.000      +0.080     0         0      2,161,045     ``fx_signoff_correlation.rst``
   r12     23d2818   whole sign-off   130,171  +0.130     0.000      +0.080     0         0      2,161,045     ``r12_signoff.txt``
   gr1     bea70f6   global route     --       -4.201     -239.2     --         0         --     --            ``gr_global_route.rst``
   gr2     5083385,  global route     --       -3.481     -254.3     --         0         --     --            ``gr_global_route.rst``
           undone
   gr3     a05eb7f   global route     --       -0.350     -1.941     --         0         --     --            ``gr_global_route.rst``
   gr4     a05eb7f   floorplan check  --       --         --         --         --        --     --            ``gr_global_route.rst``
   gr5     3fb2246   global route     --       -1.975     -3.791     --         0         --     --            ``gr_global_route.rst``
   gr6     2644f15   global route     --       -3.388     -50.202    --         0         --     --            ``gr_global_route.rst``
   gr7     6afc34e   global route     --       -0.903     -8.728     --         0         --     --            ``gr_global_route.rst``
   gr8     6afc34e   layout to GDS    128,902  +0.061     0.000      +0.058     0         0      2,133,381     ``gr_global_route.rst``
   sp1     d744ead   sign-off slack   132,210  -0.005     -0.005     +0.058     0         --     2,163,572     ``sp1.rst``
   sp2     d744ead,  tree stage       --       --         --         --         --        --     --            ``sp2.rst``
   hd0     fa41f9b,  route (replay)   --       --         --         --         --        --     --            ``hd_hold_padding.rst``
           undone
   hd1     95d851d   layout to GDS    127,848  +0.170     0.000      +0.045     0         0      2,141,734     ``hd_hold_padding.rst``
   hdt1    95d851d,  tree (replay)    --       --         --         --         --        --     --            ``hd_hold_padding.rst``
           undone
   hdt2    95d851d,  tree (replay)    --       --         --         --         --        --     --            ``hd_hold_padding.rst``
           undone
   hd2     95d851d,  global route     --       -3.407     -502.5     --         0         --     --            ``hd_hold_padding.rst``
           undone
   hd3     95d851d,  layout to GDS    128,112  -0.504     -19.75     +0.052     0         0      2,134,783     ``hd_hold_padding.rst``
           undone
   hd4     890e522,  layout to GDS    127,807  +0.073     0.000      +0.048     0         0      2,132,464     ``hd_hold_padding.rst``
           undone
   c1      00d5a9f   sign-off slack   130,986  +0.037     0.000      +0.072     0         0      2,171,868     ``c_integration.rst``
   c2      9714fdb   sign-off slack   130,563  +0.125     0.000      +0.048     0         0      2,168,282     ``c_integration.rst``
   c3      9714fdb,  global route     --       -0.396     -20.277    --         0         --     --            ``c_integration.rst``
           undone
   c4      c2452d4   layout to GDS    130,563  +0.125     0.000      +0.048     0         0      2,168,282     ``c_integration.rst``
   ci13    7babe83   test command     130,563  +0.125     0.000      +0.048     0         0      2,168,282     ``c_integration.rst``
   r13     8fcf917   whole sign-off   130,563  +0.125     0.000      +0.048     0         0      2,168,282     ``r13_signoff.txt``
   tb1     50481e6   bench            --       --         --         --         --        --     --            ``tb_eco1_bench.rst``
   tb2     189c7ab   bench, coverage  --       --         --         --         --        --     --            ``tb_eco1_bench.rst``
   tb3     189c7ab   mutants          --       --         --         --         --        --     --            ``tb_eco1_bench.rst``
   tb4     189c7ab   bench            --       --         --         --         --        --     --            ``tb_eco1_bench.rst``
   tb5     189c7ab   unit bench       --       --         --         --         --        --     --            ``tb_eco1_bench.rst``
   ec1     before    ECO layout       130,563  -5.162     --         -0.019     --        0      2,168,282     ``ec_eco1.rst``
           aa07be9
   ec2     before    ECO layout       130,563  -0.853     --         -0.008     --        0      2,168,282     ``ec_eco1.rst``
           aa07be9
   ec3     before    ECO layout       130,563  -0.525     --         --         --        0      2,168,282     ``ec_eco1.rst``
           aa07be9
   ec4     before    ECO layout       130,563  -3.302     --         --         --        0      2,168,282     ``ec_eco1.rst``
           aa07be9
   ec5     before    ECO layout       130,563  -0.525     --         --         --        0      2,168,282     ``ec_eco1.rst``
           aa07be9
   ec6     before    ECO layout       130,563  -0.028     --         --         --        0      2,168,282     ``ec_eco1.rst``
           aa07be9
   ec7     aa07be9   ECO layout       130,563  +0.041     0.000      +0.024     --        0      2,168,282     ``ec_eco1.rst``
   sl1     1bb105d   sign-off groups  130,563  +0.125     0.000      +0.047     --        --     2,168,282     ``ec_eco1.rst``
   lg1     1bb105d   sign-off logic   --       --         --         --         --        --     --            ``ec_eco1.rst``
   ck1     1bb105d   ECO checks       --       --         --         --         --        --     --            ``ec_eco1.rst``
   ci14    cf71436   test command     130,563  --         --         --         --        --     --            ``ec_eco1.rst``
   ci15    fa3f54d   test command     130,563  --         --         --         --        --     --            ``ec_eco1.rst``
   ci16    5a04835   test command     130,563  --         --         --         --        --     --            ``ec_eco1.rst``
   r14     fa3f54d   whole sign-off   130,563  +0.125     0.000      +0.047     --        0      2,168,282     ``r14_signoff.txt``
   rel14   ae51108   release          130,563  +0.125     0.000      +0.047     --        0      2,168,282     ``r14_release.txt``
   xd3     4b7f2e0   extra DRC rules  --       --         --         --         --        0      --            ``ec_eco1.rst``
   xd4     4b7f2e0   extra DRC rules  --       --         --         --         --        0      --            ``ec_eco1.rst``
   sy20    f0face5   synthesis        111,097  --         --         --         --        --     1,747,376     ``mb_release20.rst``
   tb20    df5013e   bench, mutants   --       --         --         --         --        --     --            ``mb_release20.rst``
   fb20    805ac55   fault bench      --       --         --         --         --        --     --            ``mb_release20.rst``
   pl20    f0face5   global route     --       -1.067     -13.374    --         0         --     --            ``mb_release20.rst``
   pl21    f0face5,  global route     --       -2.321     -63.091    --         0         --     --            ``mb_release20.rst``
           undone
   pl22    f0face5,  global route     --       -2.357     -112.886   --         0         --     --            ``mb_release20.rst``
           undone
   pl23    89aae58   sign-off slack   --       +0.116     0.000      +0.036     0         0      2,236,032     ``mb_release20.rst``
   pl24    fc645d3,  sign-off slack   --       +0.147     0.000      +0.073     0         0      --            ``mb_release20.rst``
           copy
   pl25    878f518   layout to GDS    135,544  +0.024     0.000      +0.022     0         0      2,236,032     ``mb_release20.rst``
   r20     79f28f5   whole sign-off   135,544  +0.041     0.000      +0.059     0         0      2,236,032     ``mb_release20.rst``
   pl26    878f518,  sign-off groups  --       +0.135     0.000      +0.018     0         0      --            ``mb_release20.rst``
           undone
   pl27    3f6dfa3   sign-off groups  135,051  +0.132     0.000      +0.019     0         0      2,233,552     ``mb_release20.rst``
   mp27    3f6dfa3   power, drop      135,051  --         --         --         --        --     2,233,552     ``mb_release20.rst``
   ci20    26a5ae7   test, failed     135,051  --         --         --         --        --     --            ``mb_release20.rst``
   r21     26a5ae7   whole sign-off   135,051  +0.132     0.000      +0.019     0         0      2,233,552     ``mb_release20.rst``
   r22     26a5ae7   whole sign-off   135,051  +0.132     0.000      +0.019     0         0      2,233,552     ``r22_signoff.txt``
   ci21    ab1c6e1   test command     135,051  --         --         --         --        --     --            ``mb_release20.rst``
   pl28    0801f26,  sign-off groups  --       +0.131     0.000      +0.007     0         0      --            ``mb_release20.rst``
           copy
   pl29    0801f26,  global route     --       -2.253     -3.102     --         0         --     --            ``mb_release20.rst``
           copy
   pl30    0801f26,  tree, failed     --       --         --         --         --        --     --            ``mb_release20.rst``
           copy
   pl31    be2c4e1   sign-off groups  135,425  +0.069     0.000      +0.045     0         0      2,244,444     ``mb_release20.rst``
   ci22    1e09fac   test command     135,425  --         --         --         --        --     --            ``mb_release20.rst``
   r23     be2c4e1   clean rebuild    135,425  --         --         --         0         --     2,244,444     ``mb_release20.rst``
   r24     5742fcb   whole sign-off   135,425  +0.069     0.000      +0.045     0         0      2,244,444     ``r24_signoff.txt``
   mp31    5742fcb   power, drop      135,425  --         --         --         --        --     2,244,444     ``mb_release20.rst``
   lfb1    0e6f99c   fault bench,     135,425  --         --         --         --        --     --            ``mb_release20.rst``
                     routed netlist
   ci23    5d2bfed   test, failed     --       --         --         --         --        --     --            ``mb_release20.rst``
   ci25    87bdda8   test command     135,425  --         --         --         --        --     --            ``mb_release20.rst``
   xd5     5742fcb   extra DRC rules  --       --         --         --         --        0      --            ``mb_release20.rst``
   ci26    94f09d8   test command     135,425  --         --         --         --        --     --            ``mb_release20.rst``
   tb21    9ace55b   bench, mutants   --       --         --         --         --        --     --            ``ln_release21.rst``
   cap1    9ace55b   model capacity   --       --         --         --         --        --     --            ``ln_release21.rst``
   pd1     30eff46,  sign-off groups  --       +0.146     0.000      +0.038     0         0      --            ``ln_release21.rst``
           2.0 RTL
   sy21    9ace55b   synthesis        112,031  --         --         --         --        --     1,755,500     ``ln_release21.rst``
   pl32    9ace55b   placement,       --       --         --         --         --        --     --            ``ln_release21.rst``
                     failed
   pl33    0e27814   global route     --       -3.064     -162.4     --         0         --     --            ``ln_release21.rst``
   pl34    --        global route     --       --         --         --         failed    --     --            ``ln_release21.rst``
   pl35    --        global route     --       -6.914     -66.2      --         0         --     --            ``ln_release21.rst``
   pl36    --        global route     --       -1.983     -41.3      --         0         --     --            ``ln_release21.rst``
   pl37    --        global route     --       -2.388     -67.5      --         0         --     --            ``ln_release21.rst``
   pl39    --        sign-off groups  135,853  +0.102     0.000      +0.043     0         0      2,233,100     ``ln_release21.rst``
   pl40    9ac2563   layout           135,853  --         --         --         0         0      2,233,104     ``ln_release21.rst``
   r25     9ac2563   whole sign-off   135,853  +0.102     0.000      +0.043     0         0      2,233,104     ``r25_signoff.txt``
   mp40    9ac2563   power, drop      135,853  --         --         --         --        --     2,233,104     ``ln_release21.rst``
   lfb2    9ac2563   fault bench,     135,853  --         --         --         --        --     --            ``ln_release21.rst``
                     routed netlist
   ci27    91d7d1f   test command     135,853  --         --         --         --        --     --            ``ln_release21.rst``
   tb22    517facd   bench, capacity  --       --         --         --         --        --     --            ``ln_release22.rst``
   cap3    --        model capacity   --       --         --         --         --        --     --            ``ln_release22.rst``
   cap6    517facd   model capacity   --       --         --         --         --        --     --            ``ln_release22.rst``
   sy22    --        synthesis        114,003  --         --         --         --        --     --            ``ln_release22.rst``
   pl41    --        final            --       -1.092     --         --         0         --     --            ``ln_release22.rst``
   sy23    --        synthesis        127,581  --         --         --         --        --     --            ``ln_release22.rst``
   pl42    --        global route     --       --         --         --         failed    --     --            ``ln_release22.rst``
   sy24    --        synthesis        122,723  --         --         --         --        --     --            ``ln_release22.rst``
   pl43    --        global route     --       --         --         --         failed    --     --            ``ln_release22.rst``
   sy28    --        synthesis        120,721  --         --         --         --        --     --            ``ln_release22.rst``
   sy29    --        synthesis        120,185  --         --         --         --        --     --            ``ln_release22.rst``
   pl44    --        global route     --       -3.500     -90.8      --         0         --     --            ``ln_release22.rst``
   pl45    --        global route     --       -5.322     -359.2     --         0         --     --            ``ln_release22.rst``
   pl46    --        global route     --       -5.367     -3078      --         0         --     --            ``ln_release22.rst``
   pl47    --        global route     --       -3.106     -126.5     --         0         --     --            ``ln_release22.rst``
   sy25    --        synthesis        117,358  --         --         --         --        --     --            ``ln_release22.rst``
   pl48    --        global route     --       --         --         --         failed    --     --            ``ln_release22.rst``
   pl49    --        global route     --       -7.403     -375.3     --         0         --     --            ``ln_release22.rst``
   sy26    --        synthesis        115,181  --         --         --         --        --     --            ``ln_release22.rst``
   pl50    --        global route     --       --         --         --         failed    --     --            ``ln_release22.rst``
   pl51    --        global route     --       -10.082    -725.8     --         0         --     --            ``ln_release22.rst``
   pl52    --        final            --       -0.011     -0.011     +0.017     0         --     --            ``ln_release22.rst``
   pl53    --        global route     --       -0.293     -3.0       --         0         --     --            ``ln_release22.rst``
   pl54    --        final            --       -0.310     -6.191     +0.026     0         --     --            ``ln_release22.rst``
   sy27    f57935e   synthesis        123,043  --         --         --         --        --     --            ``ln_release22.rst``
   pl55    d594479   layout           146,996  -0.032     -0.044     +0.022     0         0      2,437,046     ``ln_release22.rst``
   r26     d594479   whole sign-off   146,996  +0.131     0.000      +0.047     0         0      2,437,046     ``ln_release22.rst``
   sy30    --        synthesis        123,019  --         --         --         --        --     --            ``ln_release22.rst``
   pl56    --        final            --       -0.357     -1.315     -0.067     0         --     --            ``ln_release22.rst``
   pl57    77bc97a   layout           146,996  --         --         --         0         0      2,437,046     ``ln_release22.rst``
   r27     77bc97a   whole sign-off   146,996  +0.131     0.000      +0.047     0         0      2,437,046     ``r27_signoff.txt``
   mp57    77bc97a   power, drop      146,996  --         --         --         --        --     2,437,046     ``ln_release22.rst``
   lfb3    77bc97a   fault bench,     146,996  --         --         --         --        --     --            ``ln_release22.rst``
                     routed netlist
   ci28    d1d9a57   test command     146,996  --         --         --         --        --     --            ``ln_release22.rst``
   ci29    e52603b   test command     146,996  --         --         --         --        --     --            ``ln_release22.rst``
   cap7    44e3a1a   model capacity   --       --         --         --         --        --     --            ``ln_release22.rst``
   eq1     42c16e9   equivalence      123,043  --         --         --         --        --     --            ``ln_release22.rst``
   eq2     --        equivalence      --       --         --         --         --        --     --            ``ln_release22.rst``
   eq3     42c16e9   equivalence      146,996  --         --         --         --        --     --            ``ln_release22.rst``
   ci30    fedd6d8   test command     146,996  --         --         --         --        --     --            ``ln_release22.rst``
   cap8    copy of   model capacity   --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
           2298d76
   cap9    copy of   model capacity   --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
           2298d76
   cap10   copy of   model capacity   --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
           2298d76
   cap11   copy of   model capacity   --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
           2298d76
   fb1     copy of   frame bound      --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
           2298d76
   fb2     copy of   frame bound      --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
           2298d76
   fb3     --        frame bound      --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
   fb4     --        frame bound      --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
   fb5     --        frame bound      --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
   cap12   --        model capacity   --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
   cap13   beb13f1   model capacity   --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
   fb6     --        frame bound      --       --         --         --         --        --     --            ``ln_full_event_plan.rst``
   tq3     copy of   bench            --       --         --         --         --        --     --            ``ln_release23.rst``
           3103b7b
   tq4     80676f2   bench            --       --         --         --         --        --     --            ``ln_release23.rst``
   tq5     copy of   bench            --       --         --         --         --        --     --            ``ln_release23.rst``
           3103b7b
   tq6     80676f2   bench            --       --         --         --         --        --     --            ``ln_release23.rst``
   sy31    80676f2   synthesis        123,107  --         --         --         --        --     --            ``ln_release23.rst``
   pl58    80676f2   layout           148,303  +0.035     0.000      +0.022     0         0      2,453,782     ``ln_release23.rst``
   st58    80676f2   slack, electr.   148,303  +0.045     0.000      +0.050     --        --     2,453,782     ``ln_release23.rst``
   r28     f63d23d   whole sign-off   148,303  +0.045     0.000      +0.050     0         0      2,453,782     ``ln_release23.rst``
   eq4     80676f2   equivalence      123,107  --         --         --         --        --     --            ``ln_release23.rst``
   pl59    096f91a   layout           148,303  +0.035     0.000      +0.022     0         0      2,453,784     ``ln_release23.rst``
   st59    096f91a   clocks, slack    148,303  +0.045     0.000      +0.050     --        --     2,453,784     ``ln_release23.rst``
   eq5     096f91a   equivalence      148,303  --         --         --         --        --     --            ``ln_release23.rst``
   r29     4124beb   whole sign-off   148,303  +0.045     0.000      +0.050     0         0      2,453,784     ``r29_signoff.txt``
   mp59    4124beb   power, drop      148,303  --         --         --         --        --     2,453,784     ``ln_release23.rst``
   lfb4    4124beb   fault bench,     148,303  --         --         --         --        --     --            ``ln_release23.rst``
                     routed netlist
   ci34    4124beb   test command     148,303  --         --         --         --        --     --            ``ln_release23.rst``
   ci35    185de21   test command     148,303  --         --         --         --        --     --            ``ln_release23.rst``
   ci31    83a822a   test command     146,996  --         --         --         --        --     --            ``ln_full_event_plan.rst``
   ci32    341599c   test command     146,996  --         --         --         --        --     --            ``ln_full_event_plan.rst``
   ci33    d8a6f67   test command     146,996  --         --         --         --        --     --            ``ln_full_event_plan.rst``
   sc1     7e537eb   schedule model   --       --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   sc2     43e0b4f   schedule model   --       --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   sc3     43e0b4f   schedule model   --       --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   sc4     7e537eb   schedule model   --       --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   sc5     7e537eb   schedule model   --       --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   sc6     43e0b4f   schedule model   --       --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   ci36    0c1d733   test command     148,303  --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   ci37    7895e29   test command     148,303  --         --         --         --        --     --            ``ln_full_event_schedule.rst``
   ======  ========  ===============  =======  =========  =========  =========  ========  =====  ============  ====================================

The global route of each layout is listed in the table below, in the slow
corner before detailed routing. Runs so1 and so2 did not record it. In
cl1 the second figure is after the slew and load repair on the global
routes, and so in cl2a and cl2. Runs ch1 and ch2 give placement slack in
the main table, and cl2a the global route after the repair. Run cl2 has
the global route of cl1, since it adds a stage after detailed routing.

.. table:: Global route

   ======  ================  ================  ======================
   Run     GR WNS (ns)       GR TNS (ns)       GR overflow
   ======  ================  ================  ======================
   so3     -0.840            -9.385            0
   ch1     --                --                failed (south band)
   ch2     --                --                failed (15.8% of die)
   cl1     -0.826, -0.633    -19.208, -3.462   0
   cl2a    -0.708, -0.512    -15.803, -10.863  0
   cl2     -0.826, -0.633    -19.208, -3.462   0
   rel1    -0.826, -0.633    -19.208, -3.462   0
   pw1     -0.826, -0.633    -19.208, -3.462   0
   cg1     -4.214, -3.885    -1224.6, -374.9   0
   va      -5.866, -1.711    -121.2, -55.1     0
   vb      -3.852, -3.683    -277.0, -469.6    0
   cg2     -3.916, -3.147    -664.3, -331.5    0
   vc      -4.113, -3.589    -247.6, -222.3    0
   vd      -2.782, -1.839    -234.2, -160.3    0
   ve      -5.348, -3.473    -648.0, -167.2    0
   in1     -4.457, -2.021    -281.8, -98.3     0
   in3     -7.819, -4.201    -491.5, -239.2    0
   in4     -7.819, -2.982    -491.5, -253.7    0
   r11     -7.819, -4.201    -491.5, -239.2    0
   in5     -5.001, -4.915    -725.1, -601.1    0
   in6     -4.491, -6.122    -381.3, -687.5    0
   in7     -5.406, -2.338    -628.1, -280.4    0
   fx1     -7.819, -4.201    -491.5, -239.2    0
   fx2     -7.819, -4.201    -491.5, -239.2    0
   fx3     -7.819, -4.201    -491.5, -239.2    0
   r12     -7.819, -4.201    -491.5, -239.2    0
   gr1     -7.819, -4.201    -491.5, -239.2    0
   gr2     -1.483, -3.481    -46.0, -254.3     0
   gr3     -1.222, -0.350    -37.1, -1.9       0
   gr5     -0.979, -1.975    -26.8, -3.8       0
   gr6     -3.583, -3.388    -163.7, -50.2     0
   gr7     -1.479, -0.903    -30.8, -8.7       0
   gr8     -1.479, -0.903    -30.8, -8.7       0
   sp1     -7.238, -2.090    -495.6, -115.1    0
   hd1     -7.819, -4.201    -491.5, -239.2    0
   hd2     -6.371, -3.407    -344.1, -502.5    0
   hd3     -5.406, -2.338    -628.1, -280.4    0
   hd4     -4.638, -2.250    -331.6, -139.4    0
   c1      -1.606, -1.586    -68.9, -44.0      0
   c2      -1.151, -0.444    -34.7, -0.9       0
   c3      -3.130, -0.396    -18.1, -20.3      0
   c4      -1.151, -0.444    -34.7, -0.9       0
   r13     -1.151, -0.444    -34.7, -0.9       0
   pl20    -2.578, -1.067    -19.9, -13.4      0
   pl21    -1.528, -2.321    -57.6, -63.1      0
   pl22    -1.795, -2.357    -85.4, -112.9     0
   pl23    -1.562, -0.445    -266.9, -8.6      0
   pl24    -1.013, -0.873    -42.6, -25.8      0
   pl25    -0.151, -0.894    -0.6, -21.6       0
   pl26    -1.340, -0.315    -12.2, -2.8       0
   pl27    -1.638, -0.914    -24.0, -15.0      0
   pl28    n/r, -0.412       n/r, -0.8         0
   pl29    -4.033, -2.253    -41.4, -3.1       0
   pl31    -4.090, -0.585    -35.4, -8.9       0
   pl33    -2.825, -3.064    -106.7, -162.4    0
   pl34    --                --                2,517 nets, 1,791 tracks
   pl35    -7.597, -6.914    -236.8, -66.2     0
   pl36    -2.610, -1.983    -55.7, -41.3      0
   pl39    -2.610, -1.983    -55.7, -41.3      0
   pl40    -2.610, -1.983    -55.7, -41.3      0
   pl41    -1.969, -1.001    -73.8, -40.2      0
   pl42    --                --                failed (bank 0's gap)
   pl43    --                --                failed (bank 0's gap)
   pl44    --, -3.500        --, -90.8         0
   pl45    --, -5.322        --, -359.2        0
   pl46    --, -5.367        --, -3078         0
   pl47    --, -3.106        --, -126.5        0
   pl48    --                --                failed (bank 0's gap)
   pl49    --, -7.403        --, -375.3        0
   pl50    --                --                failed (bank 0's gap)
   pl51    -7.437, -10.082   -824.6, -725.8    0
   pl52    -1.004, -0.287    -5.6, -4.4        0
   pl53    -2.438, -0.293    -38.2, -3.0       0
   pl54    -2.289, -1.372    -80.5, -13.0      0
   pl55    -1.844, -0.366    -36.6, -0.8       0
   pl56    -1.035, -0.081    -16.3, -0.1       0
   pl57    -1.844, -0.366    -36.6, -0.8       0
   pl58    -0.794, -0.513    -13.6, -1.8       0
   pl59    -0.794, -0.513    -13.6, -1.8       0
   ======  ================  ================  ======================

Run ``ho2`` is ``make handoff`` on the layout of ``cl2``, from which the
views under ``views/`` and their manifest were written. Run ``rel1`` is
``make signoff`` on a clean clone of commit 12774b1 with an
empty home folder, on a freshly installed machine. Its DEF, GDS, netlists
and SPEF equalled the manifest of ``cl2`` by size and SHA-256, its six
small views equalled the committed ones, and the sign-off's record
comparison passed (19 of 19 figures within their bounds). Run ``rel1r`` is
``signoff run signoff/pfl_linker.toml --release`` on the same build, which
ended in SIGNOFF PASS (31 checks passed). The global-route figures of
``rel1`` were read from its own global-route summary.

Run ``pw0`` is the sign-off's power check alone (``--only power``) on the
build of a clean checkout of release 1.0, 93.373 mW on the workload. Run
``pw1`` is ``make gds`` at commit 0922723, which adds the repair ledger,
on a copy of that build. Its DEF and netlist, and its GDS once its dates
are fixed as in the hand-off, equal the manifest of the committed views by
SHA-256, and its global-route figures equal those of ``rel1``.

Runs fx1 to fx3 give the sign-off's own slack, from ``signoff run --only
slack,electrical`` on each layout, and r11 that of its whole sign-off,
which failed; the runs before r11 give the flow's slack on its own
extraction, which at r11 read 0.26 ns better than the sign-off (record
*Extraction and limits against sign-off*). Runs in5 to in7 and fx1 to fx3
were made in worktrees of their own, reusing the stages of r11 before
the one that each changed.

Run ``r12`` is the release 1.1 layout: the stages of fx3, the hand-off
views committed at 23d2818 and the whole sign-off with ``--record`` on
that commit, which ended in SIGNOFF OPEN with every check passed and only
the cell-area goal open (``r12_signoff.txt``). Its power report
(``make report-power``) gives 62.832 mW: flip-flops 29.574, clock tree
15.333, logic 8.276, repair buffers 5.244, SRAMs 3.491 mW.

Run ``ci12`` is ``.ci/run`` on a clean clone of commit 3559bf6 with an
empty home folder: it passed in 33 min 13 s (the layout stages rebuilt
from synthesis), and its DEF equalled that of r12 by SHA-256. ``make
check-views`` on the same clone then found the six small views equal to
those under ``views/`` and the eight large ones equal to the manifest by
size and SHA-256.

Runs gr1 to gr7 are ``make global-route`` in a worktree of their own,
reusing the stages of r12 before the first that each changed (record
*Detours and global-route correlation*). Run gr2 moved the south band's
columns only, a change that gr3 then extended. Run gr4 was ``make
layout`` on the tree of gr3 and stopped at the floorplan check, so gr5
replaced that floorplan. Run gr8 is ``make layout`` on the tree of gr7,
and its slack is the flow's own, from pfl_linker.rpt. ``signoff run
--only slack,electrical`` on it read +0.133 ns setup and +0.080 ns hold,
with every electrical item passed.

Run ``xd2`` is ``make drc-extra`` on the GDS of r12, outside CI: the
kit's extra DRC rules (grid, angle, forbidden-layer, pin and maximal
tables) ran for 10,212 s and left 12,294 markers, 12,288 of
``metal1_pin_Offgrid`` inside the single-port SRAM macros and 6 of
``M2.c1`` inside the two-port SRAMs' cell ``RM_IHPSG13_2P_ROWDEC6``, none
in the block's own wiring (``build/drc_extra/markers.txt``). Run ``xd0``
was the same rules on the GDS of release 1.0 (8,478 s), with the same
markers in the same macros and cell and none in the block's wiring. A run
of them on r11 was stopped when r11 was replaced.

Run ``sp1`` is the layout with the spare cells from placement on, on the
netlist of ``r12``. Its slack and hold are those of the sign-off's slack
and electrical groups alone, and its DRC was not run. Run ``sp2`` changed
only the tree stage of ``sp1`` and was stopped after it. Run ``sp3``
rebuilt ``sp1`` from the tree stage on and gave the same final DEF.

Runs c1 to c4 are ``make layout`` in the main build from the floorplan on,
with the three changes of release 1.2 together (record *Release 1.2
layouts*). Their slack in the table above is the sign-off's, from
``signoff run --only slack,electrical``. Run c2 ran the code of commit
9714fdb with an earlier comment in ``flow/read_captures.tcl``, and run c4
on commit c2452d4 wrote the same DEF by SHA-256, so its figures are those
of c2. Run c3 stopped at the route gate.

Run ``ci13`` is ``.ci/run`` on a clean clone of commit 7babe83 with an
empty home folder, which passed in 1,460 s. Run ``r13`` is the release
1.2 layout: ``make synth layout handoff`` on a clean clone of commit
c59feef with an empty home folder (its DEF equal to c4's by SHA-256),
the views of 8fcf917 pulled into it, and ``signoff run --record``, which
ended in SIGNOFF OPEN with 29 checks passed and only the cell-area goal
open. Its power is 64.250 mW and its static drop 0.153%.

Runs ec1 to ec7 are ``make eco1-layout``, the ECO 1 layout on the spare
cells of the release 1.2 database (record *ECO 1 layouts and checks*).
Their slack is the flow's own, the worst of every group, and their DRC
column gives the router's violations. Runs ec1 to ec6 were made on
uncommitted versions of the layout stage before commit aa07be9, which
holds ec7, and were replaced by the next run. Run ``sl1`` is ``signoff run
signoff/pfl_linker_eco1.toml --only
slack,electrical,frozen,routing,antenna,placement`` on the layout of ec7,
and run ``lg1`` the same configuration's design, bench, equivalence, rtl,
crossing, structure and gate-level groups. Run ``ck1`` is the mask
comparison, both rule reports, the scan shift and the reset simulation of
the ECO layout. The whole sign-off of the ECO configuration is run r14.

Run ``ci14`` is ``.ci/run`` on a clean clone of commit cf71436 with an
empty home folder, which passed in 2,073 s on a loaded machine, and run
``ci15`` the same on commit fa3f54d on a freshly installed machine, which
passed in 1,531 s; both include the patched design and bench of ECO 1
(``make eco1-bench``). Run ``ci16`` is ``.ci/run`` on a clean clone of
commit 5a04835 in a cleared environment (only the search path, the kit's
root and the Python with the KLayout module set, an empty home folder and
no folder beside the checkout), which passed in 1,584 s. Run ``r14`` is the release 1.3 layout on that
freshly installed machine: a clean clone of fa3f54d with an empty home
folder, ``make synth layout`` (689 s, DEF equal to r13's by SHA-256), then
``make eco1-rtl eco1-synth eco1-layout eco1-masks eco1-handoff`` (1,740 s,
ECO DEF equal to ec7's by SHA-256, every hand-off check passed), then
``signoff run signoff/pfl_linker_eco1.toml --record`` (1,240 s), which
ended in SIGNOFF PASS with 31 checks, and the ECO's project checks and
``make eco1-paths eco1-wires`` on its parasitics. Its figures are those of
sl1 and ck1, since the layout is the same. Run ``rel14`` is ``signoff run
signoff/pfl_linker_eco1.toml --release`` in the same clone after its
record was committed (ae51108), which ended in SIGNOFF PASS with 32
checks, the record's 19 items within their bounds (1,313 s).

Runs ``xd3`` and ``xd4`` are ``make drc-extra`` on the rebuilt release 1.2
GDS and ``make eco1-drc-extra`` on the release 1.3 GDS, both in the clone
of r14 at commit 4b7f2e0, side by side on four cores each (8,521 s and
8,593 s). Each left the 12,294 markers of xd2, all inside the kit's SRAM
macros and their cells, and none in the block's own wiring; their DRC
column counts the markers in the block's wiring.

Runs sy20 to ci21 build release 2.0 (run record *Release 2.0 layouts*).
Runs pl21, pl22 and pl26 were made on uncommitted placement scripts, and
pl24 in a copy with the route gate's total opened. Run mp27 is ``make
mbist-power`` on the layout of pl27, whose DEF r21 rebuilt equal by
SHA-256. Run r21 is the clean rebuild with an empty home folder and its
first whole sign-off, whose mutant check could not start a run, and r22
the whole sign-off with ``--record`` on the same build. Run ci20 failed at
the clock-trunk report, which ci21 passed with the item listed in
``signoff/pending``.

Runs pl28 to pl31 mend the clock-trunk report (run record *Release 2.0
layouts*, section 8). Runs pl28 to pl30 were made in a copy of 0801f26
with the placement and tree scripts changed as described there; pl28's
global route before the repairs was not kept (``n/r``), pl29 stopped at
the route gate and pl30 at the tree stage's placement check. Run pl31 is
the layout of be2c4e1, and its figures are the sign-off groups clocks,
slack and electrical on its DEF. Run r23 is the clean rebuild of
be2c4e1 with an empty home folder, whose DEF equals pl31's by SHA-256,
and r24 the whole sign-off with ``--record`` on that build after the
views of pl31 were committed (5742fcb). Run mp31 is ``make mbist-power``
on the same build, and ci22 the test command on a clean clone of
1e09fac with a cleared environment.

Run lfb1 is ``make layout-fault-bench`` on the routed netlist of pl31
(record *Release 2.0 layouts*, section 11). Run ci23, the test command on
5d2bfed, stopped in the hand-off views with the build host's disk full;
ci25 is the test command on a clean clone of 87bdda8 with a cleared
environment and an empty home folder. Run xd5 is ``make drc-extra`` on
the GDS of the r23 rebuild (pl31), and ci26 the test command on a clean
clone of 94f09d8.

Runs tb21 to ci27 build release 2.1 (run record *Release 2.1*). Run pd1
is the layout of the release 2.0 RTL with the padding kept through every
stage, made in a copy of 30eff46. Runs pl34 to pl39 were made in a copy
with the placement or route script changed as the record says; pl39 ran
past the route gate. Run pl40 is the committed flow, with the DEF equal to
pl39's, and r25 its whole sign-off with ``--record``. Run cap1 compares
the reference models of releases 2.0 and 2.1 on the same events.

Runs tb22 to ci28 build release 2.2 (run record *Release 2.2*). Runs
pl41, pl42, pl43, pl48, pl50 and pl55 to pl57 used the committed flow of
their time; the others were made in copies of the repository with the
RTL, the neutral queue's size or the placement script changed as the
record says. The figures of pl41, pl52, pl54 and pl55 to pl57 in the WNS
and hold columns are those of the flow's own extraction at the end of
the layout. Run r26 is the whole sign-off of pl55 and r27 that of pl57,
both with ``--record``.

Runs sc1 to sc6 are runs of the schedule model of the full-event change
(``model/pfl_schedule.py``, record *Full-event schedule: model and
review*), each a probe or a set of searches with the settings that the
record gives. Runs ci36 and ci37 are the test command on clean clones of
0c1d733 and 7895e29.

Runs tq3 to ci35 build release 2.3 (run record *Release 2.3*). Runs tq3
and tq5 ran the bench on a copy of the RTL of 3103b7b. Run pl58 is the
committed flow of f63d23d and pl59 that of 096f91a, whose ECO stage sizes
up the tree driver of a register clock pin over the slew bound; both
repeat the global route, which lies before that stage. Runs st58 and st59
are the sign-off's slack, electrical and clock groups on those layouts,
r28 the whole sign-off of pl58, which failed the clocks check on one
register clock pin, and r29 that of pl59. Both whole sign-offs ran with
``--record``, and only r29's figures stand in ``signoff.csv``.
