Runs
====

Each row is one run that decided something. Times are in ns at the slow corner for
setup and the fast corner for hold; the area is the standard-cell area. The route and
eco1 rows are the flow's own figures on its per-corner extraction of that database,
read at the start of the next repair round, and the final row those of the final
stage's own extraction. The 1.3 rows from route to eco2 are the flow's own mode, which
also times ``scan_en`` and ``test_mode`` against clock gates and resets; its final row
is the functional mode, as sign-off times it. The 150 MHz trial rows are at 6.666 ns,
in the functional mode alone.

======================  =============  =========  =========  ========  ==========  =====  ===========  =======================
Run                     Stage reached  WNS clk    TNS clk    Hold      Overflow    DRC    Area (um2)   Record
======================  =============  =========  =========  ========  ==========  =====  ===========  =======================
sizing, NUM_STATES 2    synthesis      n/a        n/a        n/a       n/a         n/a    771,160      sizing.rst
sizing, NUM_STATES 4    synthesis      n/a        n/a        n/a       n/a         n/a    845,090      sizing.rst
sizing, NUM_STATES 8    synthesis      n/a        n/a        n/a       n/a         n/a    994,659      sizing.rst
place, 095728d          placement      -2.167     -101.8     0.027     not run     n/a    1,061,843    place_ba46e67.rst
place, ba46e67          placement      -0.912     -24.146    0.028     not run     n/a    1,059,267    place_ba46e67.rst
place, 745496f          placement      -0.100     -0.301     0.024     not run     n/a    1,008,451    place_745496f.rst
cts, 3df3900            clock tree     -0.013     -0.028     0.020     not run     n/a    1,097,761    route_first_pass.rst
global route, 3df3900   global route   -0.812     -13.913    0.026     0           n/a    1,102,629    route_first_pass.rst
route, 3df3900          routing        -1.011     -4.568     -0.010    0           0      1,101,776    route_first_pass.rst
eco, first run          routed ECO     -0.061     -0.061     -0.110    0           9      1,104,683    route_first_pass.rst
cts, 21386e0            clock tree     -0.014     -0.031     0.019     not run     n/a    1,097,565    pass_274e66a.rst
global route, 21386e0   global route   -0.776     -19.144    -0.047    0           n/a    1,101,872    pass_274e66a.rst
route, 21386e0          routing        -1.894     not read   -0.071    0           0      not read     pass_274e66a.rst
eco1, 21386e0           routed ECO     -0.471     not read   0.006     0           0      not read     pass_274e66a.rst
sign-off, 274e66a       GDS            -0.318     -0.318     0.017     0           0      1,106,412    pass_274e66a.rst
place, ff167f3          placement      -0.218     -0.747     0.030     not run     n/a    1,015,678    pass_ff167f3.rst
cts, ff167f3            clock tree     +0.005     0.000      0.018     not run     n/a    1,070,823    pass_ff167f3.rst
global route, ff167f3   global route   -0.726     -9.152     0.017     0           n/a    1,079,120    pass_ff167f3.rst
route, 09f70c4 tree     routing        -0.642     -2.323     0.022     0           0      not read     pass_ff167f3.rst
route, ff167f3          routing        -0.602     not read   0.000     0           0      not read     pass_ff167f3.rst
final, ff167f3          routed ECO     -0.413     -2.943     -0.046    0           0      1,080,130    pass_ff167f3.rst
sign-off, ff167f3       GDS            -0.425     -2.012     -0.007    0           0      1,080,100    pass_ff167f3.rst
cts, 5dff0ff            clock tree     -0.047     -0.053     0.026     not run     n/a    1,075,288    closure_5dff0ff.rst
global route, 5dff0ff   global route   -0.353     -1.971     0.052     0           n/a    1,081,295    closure_5dff0ff.rst
route, 5dff0ff          routing        -0.671     not read   0.000     0           0      not read     closure_5dff0ff.rst
final, 5dff0ff          routed ECO     -0.109     -0.109     0.008     0           0      1,082,315    closure_5dff0ff.rst
sign-off, 5dff0ff       GDS            -0.451     -0.920     0.031     0           stop   not read     closure_5dff0ff.rst
final, b0c1672          routed ECO x2  -0.239     -0.306     0.049     0           0      1,082,384    pass_b0c1672.rst
sign-off, b0c1672       GDS            -0.122     -0.122     0.050     0           0      1,082,380    pass_b0c1672.rst
probe eco3, b0c1672     GDS, partial   +0.125     0.000      0.050     0           skip   not read     probe_eco3_b0c1672.rst
probe notch, b0c1672    GDS, partial   +0.129     0.000      0.050     0           skip   not read     probe_notch_b0c1672.rst
final, 137d454          routed ECO x3  -0.736     not read   0.046     0           0      not read     pass_137d454.rst
sign-off, 137d454       GDS, partial   -0.598     -3.182     0.049     0           skip   not read     pass_137d454.rst
final, 280d50d          routed ECO x3  -0.051     -0.062     0.052     0           0      not read     pass_137d454.rst
sign-off, 280d50d       GDS            +0.158     0.000      0.049     0           0      1,082,807    pass_137d454.rst
trial, 8e72583          polarity ECO   -0.178     not read   0.048     not run     0      not read     trial_polarity.rst
polarity, d1f4c70       polarity ECO   -0.051     not read   0.048     not run     0      1,085,233    pass_polarity.rst
sign-off, d1f4c70 ECO   GDS            +0.158     0.000      0.053     not run     2      1,085,233    pass_polarity.rst
sign-off, 1.1 rebuilt   GDS            +0.158     0.000      0.049     0           0      1,082,807    pass_polarity.rst
polarity, 8efb829       polarity ECO   -0.051     not read   0.048     not run     0      1,085,238    pass_polarity.rst
sign-off, 8efb829 ECO   GDS            +0.158     0.000      0.052     not run     0      1,085,238    pass_polarity.rst
place, 1.3 d47a849      placement      -0.043     -0.076     0.025     not run     n/a    1,033,938    pass_1p3.rst
cts, 1.3 d47a849        clock tree     +0.050     0.000      0.027     not run     n/a    1,063,933    pass_1p3.rst
global route, 1.3       global route   -0.286     -1.423     0.056     0           n/a    1,069,001    pass_1p3.rst
route, 1.3              routing        -0.215     not read   0.039     0           0      not read     pass_1p3.rst
eco1, 1.3               routed ECO     -0.385     not read   0.030     0           0      not read     pass_1p3.rst
eco2, 1.3               routed ECO     -0.523     not read   0.045     0           0      not read     pass_1p3.rst
final, 1.3 d47a849      routed ECO x3  +0.057     not read   0.050     0           0      1,070,650    pass_1p3.rst
trial, 4972ce7          metal ECO      not read   not read   not read  0           0      1,070,650    trial_1p4.rst
sign-off, 4972ce7       metal ECO      not read   not read   not read  0           12     1,070,650    trial_1p4.rst
final, 1.4 71e9f3a      metal ECO      +0.057     not read   0.050     0           0      1,070,650    pass_1p4.rst
trial 150, dac2165      placement      -0.378     -2.388     0.026     not run     n/a    1,029,757    trial_150.rst
trial 150, dac2165      clock tree     -0.231     -1.041     0.028     not run     n/a    1,075,747    trial_150.rst
trial 150, dac2165      global route   -0.863     -14.695    0.050     0           n/a    1,080,528    trial_150.rst
traceback, 48e4029      global route   -0.604     -6.441     0.054     0           n/a    1,077,471    traceback_150.rst
tree 150, 10180fa       clock tree     -0.028     -0.091     0.017     not run     n/a    1,075,016    tree_150.rst
place 150, run 1        placement      -0.687     -5.989     0.032     not run     n/a    1,055,563    place_150.rst
place 150, run 1        clock tree     -0.428     -14.230    0.030     not run     n/a    n/a          place_150.rst
place 150, run 1        global route   -0.757     -28.766    0.006     0           n/a    1,098,033    place_150.rst
place 150, run 3        placement      -0.360     -2.045     0.026     not run     n/a    1,050,169    place_150.rst
place 150, run 5        placement      -0.777     -14.821    0.029     not run     n/a    1,055,814    place_150.rst
place 150, run 5        global route   -1.003     -23.256    0.052     0           n/a    1,097,197    place_150.rst
spares 150, c856143     placement      -0.159     -0.789     0.026     not run     n/a    1,049,331    spares_150.rst
spares 150, c856143     clock tree     -0.025     -0.042     0.017     not run     n/a    1,084,792    spares_150.rst
step 2, 45a994f         clock tree     -0.002     -0.004     0.026     not run     n/a    n/a          step2_150.rst
step 2, 45a994f         global route   +0.012     0.000      0.052     0           n/a    1,096,168    step2_150.rst
step 2 V1, 45a994f      global route   -0.090     -0.166     0.050     0           n/a    n/a          step2_150.rst
step 2 V2, 45a994f      global route   -0.073     -0.161     0.052     0           n/a    n/a          step2_150.rst
1.5, 8121e6f            clock tree     -0.007     -0.007     0.021     not run     n/a    1,094,089    pass_1p5.rst
1.5, 8121e6f            global route   +0.015     0.000      0.050     0           n/a    1,097,135    pass_1p5.rst
1.5, 8121e6f            routing        -0.703     not read   0.030     0           0      not read     pass_1p5.rst
1.5, 8121e6f            routed ECO 1   -0.055     not read   0.052     0           0      not read     pass_1p5.rst
1.5, 8401987            routed ECO 2   -0.022     not read   0.052     0           0      not read     pass_1p5.rst
1.5, 8401987            routed ECO 3   -0.342     -7.859     0.052     0           0      not read     pass_1p5.rst
1.5, 81dc76c            routed ECO 4   +0.010     0.000      0.052     0           0      1,100,190    pass_1p5.rst
sign-off 1.5, 81dc76c   GDS            +0.010     0.000      0.052     0           2      1,100,190    pass_1p5.rst
1.5, 394033c            routed ECO 5   -0.021     -0.021     0.052     0           0      not read     pass_1p5.rst
1.5, 6bfc0ca            routed ECO 6   -0.002     -0.002     0.052     0           0      1,101,360    pass_1p5.rst
sign-off 1.5, 6bfc0ca   GDS            -0.002     -0.002     0.052     0           0      1,101,360    pass_1p5.rst
1.5 mended, 4cf10c3     global route   -0.505     -75.483    0.030     0           n/a    1,097,180    pass_3de1399.rst
1.5 mended, 4cf10c3     routing        -0.778     not read   0.028     0           0      not read     pass_3de1399.rst
1.5 mended, 3de1399     routed ECO 1   -0.135     not read   0.009     0           0      not read     pass_3de1399.rst
1.5 mended, 3de1399     routed ECO 2   -0.487     not read   0.050     0           0      not read     pass_3de1399.rst
1.5 mended, 3de1399     routed ECO 3   +0.070     0.000      0.051     0           0      not read     pass_3de1399.rst
probe 1.5, fe94829      GDS (ECO 3)    +0.070     0.000      0.051     0           0      1,101,582    pass_3de1399.rst
1.5 mended, fe94829     routed ECO 4   +0.070     0.000      0.052     0           0      not read     pass_3de1399.rst
1.5 mended, fe94829     routed ECO 5   +0.070     0.000      0.052     0           0      not read     pass_3de1399.rst
1.5 mended, fe94829     routed ECO 6   +0.069     0.000      0.052     0           0      1,102,634    pass_3de1399.rst
sign-off 1.5, 9a0d10a   GDS            +0.069     0.000      0.052     0           0      1,102,634    pass_3de1399.rst
main, d1e1e1d           global route   -0.505     -75.483    0.030     0           n/a    1,097,180    rebuild_d1e1e1d.rst
main, d1e1e1d           routed ECO 1   -0.135     not read   0.009     0           0      not read     rebuild_d1e1e1d.rst
main, d1e1e1d           routed ECO 2   -0.487     not read   0.050     0           0      not read     rebuild_d1e1e1d.rst
main, d1e1e1d           routed ECO 3   +0.070     not read   0.051     0           0      not read     rebuild_d1e1e1d.rst
main, d1e1e1d           routed ECO 6   +0.069     not read   0.052     0           0      not read     rebuild_d1e1e1d.rst
main, d1e1e1d           final          +0.069     0.000      0.052     0           0      1,102,634    rebuild_d1e1e1d.rst
sign-off, d1e1e1d       GDS            +0.069     0.000      0.052     0           0      1,102,634    rebuild_d1e1e1d.rst
======================  =============  =========  =========  ========  ==========  =====  ===========  =======================
