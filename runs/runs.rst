.. ============================================================================
.. runs.rst : table of the flow runs
.. ============================================================================

Runs
====

Each row is one run of ``flow/run.sh``. Slacks are at SS in func mode with placement
parasitics and ideal clocks unless the stage says otherwise. A dash means the figure does not
exist at that stage. The record of each run that decided something is named in the last
column.

===================  =======  =========  ============  ========  ========  ======  ================  =========  =======================
Run                  Commit   Stage      WNS (ps)      TNS (ps)  Hold      GRT     DRC               Cell area  Record
                                                                 (ps)      overf.  markers           (um2)
===================  =======  =========  ============  ========  ========  ======  ================  =========  =======================
first placement      4aaece0  placement  -330.7        -315,049  --        --      --                18,390     ``first_placement.rst``
trial placement      7f05978  placement  -1.4          -1.4      --        --      --                17,849     ``trial_placement.rst``
clock tree trial     7f05978  cts        -33.3         -586.7    +7.2 SS   --      --                --         ``cts_trial.rst``
placement            dd6f48e  placement  +14.9         0         --        --      --                17,836     ``placement.rst``
frozen placement     dc8eccb  placement  +7.9          0         --        --      --                17,836     ``clock_tree.rst``
clock tree           dc8eccb  cts        +0.15 (flow)  0         met       --      --                --         ``clock_tree.rst``
global route         dc8eccb  grt        +0.02 (flow)  0         met       0       --                --         ``clock_tree.rst``
routed, sign-off     02d6903  route      -4.0          -6.9      -15.4 SS  0       0 (47,118)        18,641     ``routing.rst``
post-route ECO       c694579  eco route  not finished  --        --        --      none: not routed  --         ``eco.rst``
second placement     bb083df  placement  -43.0         --        --        --      --                17,935     ``second_pass.rst``
second clock tree    bb083df  cts        +7.8 (flow)   --        +15 flow  --      --                --         ``second_pass.rst``
second global route  bb083df  grt        -25.4 (flow)  -71.7     +15 flow  0       --                --         ``second_pass.rst``
useful skew          f1dcda3  grt        +6.2 (flow)   0         +15 flow  0       --                --         ``second_pass.rst``
second routed pass   f1dcda3  route      +13.3         0         -10.5 SS  0       0 (47,743)        18,797     ``second_pass.rst``
third placement      3a9ce2b  placement  +7.9          --        --        --      --                17,914     ``third_pass.rst``
third clock tree     3a9ce2b  cts        +10.4 (flow)  --        +15 flow  --      --                --         ``third_pass.rst``
third global route   3a9ce2b  grt        +10.2 (flow)  0         +15 flow  0       --                --         ``third_pass.rst``
third routed pass    3a9ce2b  route      +12.5         0         +6.8 FF   0       0 (48,228)        18,822     ``third_pass.rst``
fourth placement     7bb46f2  placement  +10.2         --        --        --      --                17,922     ``fourth_pass.rst``
fourth clock tree    7bb46f2  cts        +10.2 (flow)  --        +15 flow  --      --                --         ``scan_hold.rst``
fourth global route  7bb46f2  grt        +6.6 (flow)   0         +15 flow  0       --                --         ``fourth_pass.rst``
fourth routed pass   7bb46f2  route      +15.5         0         +8.9 FF   0       0 (48,164)        18,713     ``fourth_pass.rst``
ECO 1 global route   360fd3d  eco grt    --            --        --        --      --                --         ``eco1.rst``
ECO 1 routed         360fd3d  eco route  +16.4         0         +8.8 FF   --      0 (48,183)        18,716     ``eco1.rst``
views 1.2 (dev)      b00771b  views      --            --        --        --      --                --         ``views_1_2.rst``
release run 1.2      b0f2178  eco route  +16.4         0         +8.8 FF   --      0 (48,183)        18,716     ``views_1_2.rst``
2.0 A placement      f9af1c9  placement  -83.8         -1,208    --        --      --                17,649     ``recovery.rst``
2.0 A clock tree     f9af1c9  cts        -11.2 (flow)  -25.5     +15 flow  --      --                --         ``recovery.rst``
2.0 A global route   f9af1c9  grt        -24.9 (flow)  -86.2     +15 flow  0       --                --         ``recovery.rst``
2.0 B placement      1d97305  placement  +7.5          0         --        --      --                16,116     ``recovery.rst``
2.0 B clock tree     1d97305  cts        +14.5 (flow)  0         +15 flow  --      --                --         ``recovery.rst``
2.0 B global route   1d97305  grt        +10.4 (flow)  0         +15 flow  0       --                --         ``recovery.rst``
2.0 B routed         1d97305  route      -4.1          -22.0     +12.0 FF  0       0 (48,846)        16,689     ``recovery.rst``
2.0 B timing ECO     38b21b0  eco route  +8.5          0         +12.0 FF  --      0 (48,846)        16,689     ``recovery.rst``
views 2.0 (dev)      adb1c26  views      --            --        --        --      --                --         ``recovery.rst``
2.0 C placement      35ecfbd  placement  +18.6         0         --        --      --                16,107     ``solver_mend.rst``
2.0 C clock tree     35ecfbd  cts        +16.5 (flow)  0         +15 flow  --      --                --         ``solver_mend.rst``
2.0 C global route   35ecfbd  grt        +10.7 (flow)  0         +15 flow  0       --                --         ``solver_mend.rst``
2.0 C timing ECO     107d524  eco route  +16.2         0         +7.8 FF   0       0 (48,987)        16,680     ``solver_mend.rst``
ECO guard tests      107d524  eco route  --            --        --        --      --                --         ``solver_mend.rst``
views 2.0 C          4be679e  views      --            --        --        --      --                --         ``solver_mend.rst``
===================  =======  =========  ============  ========  ========  ======  ================  =========  =======================

Routed rows give sign-off's figures (extracted parasitics, func mode, worst corner). The DRC
column gives the markers that sign-off ``drc`` judged and, in brackets, the markers of the
rules that stock blocks break too, which sign-off sets aside. Each figure is from the run
record in the last column. The post-route ECO was never routed, and its record gives no DRC
figure. The views row reads the ECO 1 database of the 1.1 release build and changes no
database; its read-back figures (flat against sign-off, model against flat) are in its record.
The 1.2 release run rebuilt the 1.0 and ECO 1 databases from a clean clone (``make signoff``);
its row gives the ECO 1 sign-off, equal to the ECO 1 row's. Pass C's routed database was
signed off only after its timing ECO stage, whose flow figures before the swaps are in its
record. The ECO guard tests ran the stage on pass C's routed database with a hold floor above
its hold and wrote no database.
