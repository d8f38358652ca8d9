.. ==========================================================================
.. runs.rst
.. Table of implementation runs
.. ==========================================================================

================
Mendoza-SAD Runs
================

1 Run table
===========

Every run that decided something has a record in this folder. WNS, TNS and
hold are at SS (hold also at FF where given), with estimated parasitics
before routing. The following table lists the runs in order.

=====  ===========  ==============  ========  ========  ==============  ========  =====  ==============  ==========================
Run    Level        Stage reached   WNS (ps)  TNS (ps)  Hold (ps)       Overflow  DRC    Area            Record
=====  ===========  ==============  ========  ========  ==============  ========  =====  ==============  ==========================
r01    sad_slice    synthesis       --        --        --              --        --     27,415 cells    r01_slice_sizing.rst
r02    sad_slice    placement       +3.3      0         +10.7 / -9.9    --        --     54.1%           r02_slice_first_place.rst
r03    sad_slice    placement       +2.8      0         +10.8 / -8.3    --        --     54.1%           r02_slice_first_place.rst
r04    sad_slice    clock tree      -0.2      -0.2      +24.7 / +9.7    --        --     63.2%           r04_slice_clock.rst
r05    sad_cluster  placement       -314.8    -22,648   +23.4 / +7.5    --        --     74.0%           r05_cluster_place.rst
r06    sad_cluster  placement       -37.8     -60       +15.3 / +2.7    --        --     72.3%           r05_cluster_place.rst
r07    sad_slice    CI gate         --        --        --              --        --     --              r07_stage_gate.rst
r08    sad_slice    clock tree      +0.3      0         +28.2 / +10.0   --        --     58.1%           r08_slice_hold.rst
r09    sad_slice    sign-off        +13.4     0         +24.3 / +4.2    0         0      58.1%           r09_slice_route.rst
r10    sad_cluster  clock tree      -77.1     -1,036    +20.1 / -148.7  --        --     72.8%           r10_cluster_clock.rst
r11    sad_slice    sign-off        +12.1     0         +29.7 / +8.7    0         0      58.6%           r11_slice_sram_grid.rst
r12    sad_cluster  global route    --        --        --              0         --     69.5%           r12_cluster_strip.rst
r13    sad_cluster  clock tree      -0.2      -0.2      -2.3 / -22.9    --        --     69.0%           r13_cluster_clock.rst
r14    sad_cluster  sign-off        -59.8     --        -8.1 (FF)       0         1,281  69.1%           r14_cluster_route.rst
r15    both         flat timing     -68.0     --        -8.8 (FF)       --        --     --              r15_flat_timing.rst
r16    sad_slice    ECO repair      +0.7      0         +38.9 / +15.0   --        --     58.7%           r16_eco_stage.rst
r16    sad_cluster  ECO repair      -11.0     -26.6     +10.8 / +10.1   --        --     69.1%           r16_eco_stage.rst
r17    sad_slice    sign-off        +9.7      0         +38.9 / +6.6    0         0      58.5%           r17_slice_closure.rst
r18    sad_cluster  sign-off        +4.9      --        +6.1 / -7.9     0         0      69.3%           r18_cluster_closure.rst
r19    sad_cluster  sensor drop     --        --        --              --        --     --              r19_sensor_instances.rst
r20    both         flat timing     +9.7      --        -35.3 / -14.1   --        --     --              r20_flat_timing.rst
r21    sad_slice    sign-off        +13.9     0         +34.1 / +9.7    0         0      58.5%           r21_slice_rebuild.rst
r22    sad_cluster  sign-off        +10.2     0         +16.4 / +0.6    0         0      69.3%           r22_cluster_closure.rst
r23    both         flat timing     +10.2     --        +16.4 / -2.2    --        --     --              r23_flat_timing.rst
r24    sad_cluster  sign-off        +5.2      0         +24.8 / +2.8    0         0      69.3%           r24_cluster_port_skew.rst
r25    sad_slice    sign-off        +13.9     0         +34.1 / +9.7    0         0      58.5%           r25_slice_eco.rst
r25    sad_slice    ECO route       --        --        --              --        --     58.5%           r25_slice_eco.rst
r26    sad_cluster  final           +0.1      0         +24.8 / +2.8    0         --     69.3%           r26_cluster_rebuild.rst
r27    sad_cluster  sign-off        +9.3      0         +26.7 / +2.8    0         0      69.4%           r27_cluster_slew.rst
r27    both         flat timing     +0.1      --        +20.2 / +2.8    --        --     --              r27_cluster_slew.rst
r28    sad_slice    global route    -27.1     -98.7     +37.8 / +0.6    --        --     58.6%           r28_slice_budgets.rst
r28    sad_slice    global route    +0.2      0         +38.5 / -4.2    --        --     58.7%           r28_slice_budgets.rst
r28    sad_slice    sign-off        +1.7      0         +30.6 / +9.3    0         0      58.8%           r28_slice_budgets.rst
r28    sad_cluster  sign-off        +25.4     0         +15.8 / -2.6    0         0      69.4%           r28_slice_budgets.rst
r28    both         flat timing     +14.9     --        +8.8 / -5.4     --        --     --              r28_slice_budgets.rst
r29    sad_slice    global route    +0.2      0         +31.6 / +10.6   0         --     58.8%           r29_slice_rebuild.rst
r29    sad_slice    sign-off        +3.8      0         -- / +4.8       0         0      58.8%           r29_slice_rebuild.rst
r29    sad_cluster  final           +12.0     0         +25.2 / +8.3    --        --     69.4%           r29_slice_rebuild.rst
r30    sad_slice    final           +3.5      0         +33.3 / +7.2    --        --     58.8%           r29_slice_rebuild.rst
r31    sad_slice    global route    -0.0      0         +40.0 / +15.0   0         --     58.8%           r29_slice_rebuild.rst
r31    sad_slice    sign-off        +1.7      0         -- / +7.3       0         0      58.8%           r29_slice_rebuild.rst
r32    sad_slice    global route    -0.0      0         +31.7 / +9.5    0         --     58.9%           r32_closure.rst
r32    sad_slice    sign-off        +2.3      0         +30.2 / +8.2    0         0      58.9%           r32_closure.rst
r32    sad_cluster  global route    +28.7     0         +18.8 / +9.5    0         --     69.4%           r32_closure.rst
r32    sad_cluster  sign-off        +11.1     0         +22.3 / +9.6    0         0      69.4%           r32_closure.rst
r32    both         flat timing     +2.2      --        +22.3 / +3.2    --        --     --              r32_closure.rst
r32    sad_slice    ECO route       +4.9      0         +31.0 / +6.7    --        0      58.9%           r32_closure.rst
r32    sad_cluster  ECO             +4.1      0         +28.8 / +9.6    --        --     69.4%           r32_closure.rst
r33    sad_cluster  sign-off        -0.6      -0.7      +24.9 / +9.0    0         0      69.4%           r32_closure.rst
r34    sad_cluster  sign-off        +21.2     0         +21.2 / -8.4    0         0      69.4%           r34_closure.rst
r35    sad_cluster  global route    --        --        --              --        --     69.4%           r34_closure.rst
r34    sad_cluster  ECO, sign-off   +25.0     0         +23.0 / +7.7    0         0      69.4%           r34_closure.rst
r34    both         flat timing     +17.2     --        +23.0 / +6.8    --        --     --              r34_closure.rst
r36    sad_cluster  ECO, sign-off   +11.6     0         +22.2 / +10.6   0         0      69.4%           r36_clock_trim_trial.rst
r36    both         flat timing     +6.2      --        +22.2 / +7.4    --        --     --              r36_clock_trim_trial.rst
r37    sad_slice    sign-off        +2.3      0         +30.2 / +8.2    0         0      58.9%           r37_release_run.rst
r37    sad_cluster  ECO, sign-off   +1.8      0         +22.1 / +9.8    0         0      69.4%           r37_release_run.rst
r37    both         flat timing     -6.0      --        +22.1 / +8.7    --        --     --              r37_release_run.rst
r38a   sad_cluster  global route    +31.5     0         +17.0 / +12.0   --        --     --              r38_spine_valid.rst
r38b   sad_cluster  global route    +14.8     0         +18.4 / +13.0   0         --     69.3%           r38_spine_valid.rst
r39    sad_cluster  ECO, sign-off   +27.5     0         +18.8 / +3.5    0         0      69.4%           r39_release_names.rst
r40    sad_slice    sign-off        +2.3      0         +30.2 / +8.2    0         0      58.9%           r40_release_run.rst
r40    sad_cluster  ECO, sign-off   +27.5     0         +18.8 / +3.5    0         0      69.4%           r40_release_run.rst
r40    both         flat timing     +17.5     --        +18.8 / +3.5    --        --     --              r40_release_run.rst
r41    sad_cluster  ECO 1.1         +28.1     0         +18.8 / +3.5    0         43     69.5%           r41_release_1_1.rst
r42    sad_slice    global route    -16.1     -16.1     +36.5 / +15.0   0         --     58.8%           r42_release_1_1.rst
r42    sad_slice    final           -11.9     -11.9     +34.4 / +8.4    --        --     58.8%           r42_release_1_1.rst
r42    sad_slice    ECO, sign-off   +4.2      0         +31.6 / +8.1    0         0      58.8%           r42_release_1_1.rst
r42    sad_cluster  global route    +3.1      0         +27.4 / +5.0    0         --     69.5%           r42_release_1_1.rst
r42    sad_cluster  final           -52.8     -84.1     +19.2 / +6.8    --        --     69.5%           r42_release_1_1.rst
r42    sad_cluster  ECO, sign-off   +11.2     0         +20.6 / +6.3    0         0      69.5%           r42_release_1_1.rst
r42    both         flat timing     +5.7      --        +20.6 / +6.3    --        --     --              r42_release_1_1.rst
r43a   sad_cluster  ECO             -59.2     -66.5     +15.9 / +5.3    --        0      69.5%           r43_spine_hold_budget.rst
r43b   sad_cluster  ECO             -1.6      -1.6      +21.9 / +9.3    --        0      69.5%           r43_spine_hold_budget.rst
r43b   sad_cluster  ECO, sign-off   -5.5      -8.0      +25.6 / +9.3    0         0      69.5%           r43_spine_hold_budget.rst
r43b   both         flat timing     -5.5      --        +25.6 / +9.3    --        --     --              r43_spine_hold_budget.rst
r44    sad_cluster  Vt swap         +14.0     0         +21.9 / +9.3    --        --     69.5%           r44_vt_swap.rst
r44    sad_cluster  Vt, sign-off    +10.2     0         +25.6 / +9.3    0         0      69.5%           r44_vt_swap.rst
r44    both         flat timing     +5.7      --        +25.6 / +9.3    --        --     --              r44_vt_swap.rst
=====  ===========  ==============  ========  ========  ==============  ========  =====  ==============  ==========================

Area is the cell count at synthesis, or the utilization of the core by
cells, taps and macros after placement (before fill). The sign-off row
gives the sign-off command's own slack, with parasitics it extracted; its
DRC figure counts the markers that it judges. An ECO row before routing
reads the final stage's extraction, with estimates on the nets that the
ECO changed, and one after routing reads the ECO database's own
extraction. The cluster's utilization counts the four slices as macros.
The final row reads the flow's own extraction. From r38b on, the cluster's
flow WNS counts 30 ps of setup margin at the stations' queue clock gates,
which sign-off does not.
