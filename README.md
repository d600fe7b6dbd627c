# cyanite-sync

cyanite-sync is the symbol synchronizer and reduced-state trellis detector of an
eight-channel SOQPSK-TG telemetry receiver, implemented as one flat block
(`cyanite_sync`) in IHP SG13G2. One datapath serves the eight channels in turn, one bit
per cycle of the 140 MHz core clock, so each channel runs at up to 17.5 Mb/s (150 MHz and
18.75 Mb/s in the grade of release 1.5). Samples
arrive over AXI4-Stream at two complex samples per bit on the downconverter clock,
decided bits leave over AXI4-Stream in 32-bit words, and an APB register file sets the
loop gains, rates and lock levels. The block holds four two-port 256x32 sample-buffer
SRAMs and eight single-port 256x16 survivor SRAMs.

Release 1.4 is the latest release and is signed off (tag `v1.4`). It added bus error
reporting and new reset defaults to the APB register file as a metal-only ECO on the
release 1.3 layout. Releases 1.1 to 1.4 form the 140 MHz grade and are rebuilt from the
commits that signed them off (section Releases).

**Release 1.5 is built but not signed off: its power misses the goal.** Release 1.5 is
a 150 MHz grade of the 1.4 function (core clock 6.666 ns, 18.75 Mb/s per channel), a
drop-in for 1.4 with the same outline, pins, taps and macro places and every mask new.
Its layout of record carries the mended configuration bridge (2a9e4e6). It was built on
branch rebuild-1.5 and judged by `make signoff SIGNOFF_ARGS=--record` at 9a0d10a:
`SIGNOFF OPEN cyanite_sync_150 (not signed off): 30 passed; open: goals`. Setup, hold,
slew, capacitance, routing, DRC, LVS, antenna, drop, the bench, mutants, coverage and
every other check pass, and the power goal is missed (143.15 mW against 136.0). Two
of the project's own checks fail: the clock rule (3 trunk segments, 1.6 um, under
double width) and the spare rules (section Release 1.5). No `v1.5` tag is set. The
branch was not kept; `make signoff` of main at d1e1e1d builds the same layout from an
empty folder in one call of 4 h 31 min, with the same verdict and every recorded
figure equal (runs/rebuild_d1e1e1d.rst).

![Release 1.5 layout (9a0d10a), cells coloured by unit](runs/layout_9a0d10a.png)

## Releases

Each release is named by the commit whose `make signoff` built it and signed it off.
The tag marks the commit that adds the README's figures and the run records to it.

| Release | Built and signed off at | Tag | Content | Verdict |
|---|---|---|---|---|
| 1.0 | b0c1672 | `v1.0` | first full layout | not signed off (runs/pass_b0c1672.rst) |
| 1.1 | 7ba70a0 (flow stages of 280d50d) | `v1.1` | the block | SIGNOFF PASS, release bars included |
| 1.2 | 8efb829 | `v1.2` | POLARITY register, a functional ECO on the 1.1 layout | SIGNOFF PASS, release bars included |
| 1.3 | 2c01b5e (flow of d47a849) | `v1.3` | new implementation of the 1.2 function for power, with spare cells | SIGNOFF PASS, release bars included |
| 1.4 | 71e9f3a (database attributes of ed0ffc2) | `v1.4` | bus error reporting and reset defaults, a metal-only ECO on the 1.3 layout | SIGNOFF PASS, release bars included |
| 1.5 | 9a0d10a (branch rebuild-1.5, flow of fe94829) | | 150 MHz grade of the 1.4 function, every mask new, with the mended configuration bridge | SIGNOFF OPEN: goals (power 143.15 mW) (runs/pass_3de1399.rst); not released |

Releases 1.0 to 1.4, and the earlier 1.5 layout of 6bfc0ca on branch release-1.5
(runs/pass_1p5.rst), were built before 2a9e4e6 and carry a fault of the
configuration bridge: a CTRL write whose transfer leaves the bridge as `rst_n` falls
reaches the core after the release, ahead of the reload, and enables the written
channels on the core's reset values of RATE, the loop gains, the lock thresholds,
STARVE_LIMIT and INVERT until the reload has delivered them (runs/ctrl_reset_bug.rst).

A release of the 140 MHz grade is rebuilt from its own commit, not from main, whose
flow now builds the 150 MHz grade and no longer runs the 1.4 ECO stage. The scripts,
patches and configurations of the 1.2 and 1.4 ECOs stay in the tree under eco/, outside
the build and CI, each at its path of 8efb829 and 71e9f3a, where they run
(eco/README.rst). Clone the
repository, check out the commit of the table, point build/ at an empty folder and run
`make signoff`:
- 1.4: at 71e9f3a (or the tag `v1.4`), `make signoff` builds 1.3 first, checks it
  against the committed digests of the signed-off 1.3 base, then builds and signs off
  the ECO (about 164 and 45 minutes at the pinned thread count, runs/base_1p3.rst and
  runs/pass_1p4.rst). The database of the release carries two attributes that the
  DEF round trip lost, restored at ed0ffc2 with no change of layout.
- 1.3: at 71e9f3a, `make signoff_1p3` signs off the 1.3 layout of the same build; at
  2c01b5e, `make signoff` builds and signs off 1.3 alone.
- 1.2: at 8efb829, `make signoff` builds 1.1 first and then the polarity ECO of 1.2 on
  its third routed repair round, and signs off both.
- 1.1: at 7ba70a0, `make signoff`.

`signoff lock` at an old commit compares the project with today's lock, which also
holds the limits of later configurations (signoff/cyanite_sync_150.limits.toml from
1.5 on), so its `lock` check fails on files that the commit predates; each release was
signed off against the lock of its own time. The sources of 1.4 are those of main's
rtl/, model/ and tb/ at ecf76cc: the 1.4 patches folded in, 53 files equal to the
patched copy of 71e9f3a, and a synthesis at 7.142 ns byte for byte the 1.4 netlist
(runs/fold_1p4.rst).

## Release 1.5

Release 1.5 is the 150 MHz grade of the 1.4 function (specification, section The
150 MHz grade). Its layout of record is built from the RTL of 2a9e4e6, which mends the
configuration bridge, by the flow of 3de1399 (runs/pass_3de1399.rst), on branch
rebuild-1.5. `make signoff SIGNOFF_ARGS=--record` ran in a clone of that branch in two
sessions: synthesis to the third routed round, then, at fe94829, rounds four to six,
and at 9a0d10a the final stage, views, the whole `signoff run --record` and the own
checks. make resumed from the first unfinished stage, since each stage's stamp holds
the content of its inputs; the global placement was taken from a trial with the same
scripts and settings. The run gave `SIGNOFF OPEN cyanite_sync_150 (not signed off): 30
passed; open: goals` and wrote the grade's rows of runs/signoff.csv.

The branch was not kept in this repository. Main's sources, constraints and flow
scripts from d1e1e1d are those of 9a0d10a, so `make signoff` of main builds this
layout: the spare areas are those of 3de1399, and main's other changes since 3de1399
are documents, the gate-level scan expectations that 9a0d10a held too (32c1e8f), the
CI steps and eco/, which the build does not read. A `make signoff` of d1e1e1d in a
fresh clone with build/ on an empty folder built the layout again in one call of
4 h 31 min. Every stage gave the figures of the layout of record to the last digit:
global placement, placement, the tree, global route (-0.505 ns, no overflow,
4,391,337 um), detailed route, the six routed rounds (-0.135, -0.487, +0.070, +0.070,
+0.070 and +0.069 ns) and the final stage (+0.069 ns, 1,102,634 um2). Its sign-off
run gave `SIGNOFF OPEN cyanite_sync_150 (not signed off): 31 passed; open: goals; not
applicable: rebuilt, levels`: the record group passed its 19 items, each of the
grade's 17 rows of runs/signoff.csv equals the run's figure to the row's precision
(power 143.146 mW, wire length 3.30986e6 um), slack and electrical
passed (setup +0.069 ns), and the own checks failed on check_clocks and check_spares
alone, with the figures that tb/pending lists (runs/rebuild_d1e1e1d.rst).

The grade's targets against the run of 9a0d10a:

| Figure | Target | Release 1.5 at 9a0d10a |
|---|---|---|
| Setup at slow, both modes | 6.666 ns, no negative slack | met: +0.069 ns (func; a memory-test read register into the interpolator), shift +13.066 ns |
| Hold at every corner, both modes | 50 ps uncertainty | met: +0.052 ns at fast |
| `clk` insertion and skew, slow | at most 1.667 and 0.333 ns | met: 1.357 to 1.600 ns, skew 0.243 ns (`check_clocks`) |
| Clock-pin slew, typical | at most 142.5 ps, no dummy load | met: 105.2 ps |
| Power, peak workload | at most 136.0 mW | missed: 143.15 mW |
| Slew and capacitance | Liberty's limits | met |
| DRC, routing, LVS, antenna | no violation | met |
| Static drop | at most 1.6% per rail | met: 0.562% (VSS) |
| Supply EM at 1.25 times peak | at least 10% | met: 11.2% (Metal1, VSS); TopVia1 16.7% |
| Trunk rule | every trunk net double width | 3 clk segments (1.6 um) under it, the router's tapers (1.4: 21, 51.5 um) |
| Flow's setup against sign-off's | within 0.05 ns | +0.069 against +0.069 ns |
| Spare cells | every control cell within 100 um, gates within 50 um of their leaf, no other net over a spare input | 84 groups; one control cell at 108.6 um, one gate at 50.8 um and one on the minority clock; 59 of 3,444 inputs covered |
| Scan, memory test, reset | eight chains shift, BIST passes, no unknown control output | met: chains of 1,373 (six), 282 and 738 flops; BIST passes; ID 0x43590002 and CTRL 0 after reset |
| Throughput | at least 995 bits per 1,000 cycles | 999.9 |
| Pins and outline | those of 1.4 | equal (`frozen`) |

Release 1.5 against release 1.4 (sign-off's figures of the two runs; slack in ns):

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Core clock | 7.142 ns | 6.666 ns |
| Setup, func slow / typical / fast | 0.057 / 1.830 / 2.552 | 0.069 / 1.590 / 2.211 |
| Hold, func slow / typical / fast | 0.192 / 0.115 / 0.050 | 0.153 / 0.102 / 0.052 |
| Setup, shift slow / typical / fast | 13.845 / 17.549 / 19.599 | 13.066 / 17.130 / 19.335 |
| Hold, shift slow / typical / fast | 0.192 / 0.115 / 0.050 | 0.153 / 0.102 / 0.052 |
| clk insertion and skew, slow | 1.667, 0.285 ns (1.3 layout) | 1.600, 0.243 ns |
| Worst clock-pin slew, typical | 142.1 ps | 105.2 ps |
| Power at the peak workload | 123.35 mW | 143.15 mW |
| Clock, sequential, combinational, macro group | 16.63, 59.56, 21.58, 25.58 mW | 24.06, 66.36, 24.68, 28.05 mW |
| Synthesized cells | 40,633 | 39,904 |
| Standard-cell area | 1,070,650 um2 | 1,102,634 um2 |
| Wire length | 2,677,320 um | 3,309,860 um |
| Static drop, worst rail | 0.484% | 0.562% |
| EM least margin | 16.9% (Metal1, VDD) | 11.2% (Metal1, VSS) |
| Spare groups, spare cells without ties | 56, 1,064 | 84, 1,596 |
| Scan chains | 1,369 or 1,370 (six), 282, 738 | 1,373 (six), 282, 738 |
| Build time | 164 min (1.3) and 45 min (ECO) | `make signoff` from an empty folder 4 h 31 min at d1e1e1d, the six routed rounds 2 h 48 min of it |

The causes, from runs/pass_3de1399.rst and the runs it names:
- Power: the clock group takes 24.1 mW against 16.6 mW in 1.4, from the tree's speed
  rounds and the clock-gate clones, and the datapath works on every cycle. Three tree
  variants missed the goal (runs/step2_150.rst), and gating the registers that hold
  their value would save at most 2.6 mW (runs/power_gating_150.rst).
- Clock rule: the detailed router tapers non-default-rule wires at Metal2 pins, as on
  every release.
- Spares: the control areas and gate hookup are fixed ahead of placement and the tree,
  and the output unit's area, found on an earlier placement, leaves one of the unit's
  control cells at (1,459.4, 516.0) um out of reach on this one.
- The output FIFO's word paths, the earlier layout's worst, are buffered by the first
  routed round (far-load buffers), and the output FIFO's clock-gate clones get their
  test-control slew from the fifth (flow/eco5.tcl).

The earlier 1.5 layout (6bfc0ca, branch release-1.5, runs/pass_1p5.rst) was built
before the bridge was mended and is superseded; it failed sign-off on setup at one
endpoint (-0.0016 ns), one load over its limit and power (144.78 mW), and the EM check.

The first step's figures come from the runs named in each row, on the commits given.

| Item | Result | Run |
|---|---|---|
| Limits | signoff/cyanite_sync_150.limits.toml from the lock; `signoff lock` passes | ecf76cc |
| Sources of record | the three 1.4 patches folded into rtl/, model/ and tb/; 53 files equal to the patched copy of 71e9f3a; synthesis at 7.142 ns writes the 1.4 netlist byte for byte (40,633 cells without the 12 macros) | runs/fold_1p4.rst |
| Speed grade | `CLOCK_PERIOD` (6.666 by default, or 7.142) picks design_150.json or design_140.json, constraints/grade_150.sdc or grade_140.sdc and the synthesis target; signoff/cyanite_sync_150.toml is the grade's configuration, signoff/cyanite_sync.toml the 140 MHz function | ecf76cc |
| Bench at either grade | the source paces each channel at 17.5 Mb/s at 7.142 ns (the 1.4 stimulus, line for line) and 18.75 Mb/s at 6.666 ns; the twelve runs pass at both periods (999.9 bits per 1,000 cycles at each); a source fixed at 8.75 Mbeat/s fails the workload run at 6.666 ns (933.2); mutants 29 of 30 and 19 of 20, coverage 99.4% of lines and 97.8% of branches at 6.666 ns | runs/bench_150.rst, 6c16f7f |
| Specification | section The 150 MHz grade: clocks and budgets, input load and rate limit, clock bars, power 136.0 mW, EM, reload window of 6 words within 7.5 us; R38 to R41 in doc/design_review.rst | 6c16f7f |
| Flow | functional mode under case analysis of `scan_en` and `test_mode`, as sign-off times it; shift-mode hold repaired in a stage of its own | dac2165 |
| Trial at 6.666 ns | through global route on the 1.3 floorplan: `clk` -0.863 ns at slow on the estimate (35 endpoints, TNS -14.695), no overflow; worst stages S2 (-0.863), S9 (-0.525), S8 (-0.283) and the traceback state chain (-0.820); tree insertion 1.778 ns against 1.667 and skew 0.253 against 0.333; power estimate 135.6 mW against 136.0; `signoff run --early` on the placed database passes its 4 checks; trunk groups cut at the fanout limit (`CLOCK_TRUNK_CUT=even`, judged at the tree stage) drop a trunk level but read 1.838 ns and 0.304 ns, so the flow keeps the middle cut | runs/trial_150.rst, flow of dac2165 (the even cut: 9758fa2) |

The second step's RTL and flow changes are on main, under the locked bench. Their
figures come from the runs named in each row (flow of 45a994f unless a row says
otherwise).

| Item | Result | Run |
|---|---|---|
| Detector | dot products as one Dadda tree with a Kogge-Stone adder (S8, S9); S9 products from the midpoint difference and sum, with 21 imag01 formed in S9 (S10); `round_up` as the carry-in (S11); the phase update and the dot product at 4 by 4 bits proved equal to the 1.4 forms, the dot products at full width (no proof decided in 600 s) and the timing error detector and whole detector equal on 2,000,000 random operand sets or cycles each | `make equiv_detector`, runs/detector_150.rst |
| Timing recovery | one-hot slot select at S0 (+2.012 ns without wires, 1.4 +0.983); proved equal to 1.4 by induction with its invariant | `make equiv_front` |
| Traceback | lower half-word traced from every start state; trace +0.218 ns at global route on that change alone (trial -0.820) | `make equiv_traceback`, runs/traceback_150.rst |
| Synthesis | no `dc2` ahead of ABC's mapping at 150 MHz: S2 +0.37, S3 +0.60, S9 +0.42 ns without wires, 0.9% more area | runs/step2_150.rst |
| Not taken | S2 sums from the four macro words (no faster without wires, 596 more cells); INVERT ahead of the output grant (placement holds the grant) | runs/step2_150.rst |
| Bench on the merged RTL | twelve runs pass at 6.666 and 7.142 ns (999.9 bits per 1,000 cycles); at 6.666 ns mutants 29 of 30 and 19 of 20 (the two survivors of 1.4, in the traceback) and coverage 99.4% of lines and 97.8% of branches | `signoff run` of both configurations `--only lock,design,bench` and of the 150 MHz one `--only mutants,coverage`, on the RTL of 8c84031 (unchanged at 45a994f) |
| Placement | S2 cone and traceback engine regions at global placement (S2 -0.863 to +0.065 ns on the 1.4 netlist) | runs/place_150.rst |
| Clock tree | built level by level to a budget on the tree stage's basis (1.500 and 0.280 ns), single pads (no chains), late groups each with its own delay (TED products, TED error, S14/S15), hold of their links reported | runs/tree_150.rst |
| Supply grid | two Metal5 stripes in the macro halos beside each column channel; on the pre-route estimate the SB0/SB1 channel's Metal1 margin goes from -0.6% to 37.2% | runs/grid_150.rst (estimate only) |
| Spare cells | 80 groups, denser in the control areas; spare gates on their neighbours' clock within 50 um; Metal2 obstructions round the spare inputs, which a routed sample found too tight and the full route could not take, so the 1.5 flow sets none | runs/spares_150.rst |
| Global route at 6.666 ns | every stage S0 to S15 and the ring met at slow (`clk` +0.046, `dc_clk` +0.012 ns), no overflow; S4, S8 and S11 under the +0.05 ns gate by at most 0.004 ns | runs/step2_150.rst |
| Tree on the estimate | 1.774 ns insertion (bar 1.667, missed) and 0.287 ns skew (bar 0.333) | runs/step2_150.rst |
| Power estimate | 143.710 mW on the workload, 144.310 mW expected at sign-off against 136.0 (missed); 138.567 mW without the tree's speed rounds (setup -0.090 ns, insertion 1.829 ns at the tree stage), 141.700 mW with them on the first two trunk levels alone (setup -0.073 ns in S8 alone) | `make power_estimate`, runs/step2_150.rst |
| Detailed route | a route of the step 2 database stopped after four passes (19,661 to 5,735 violations), stalled on the spare obstructions; without them the 1.5 build routed clean in eight passes | runs/step2_150.rst, runs/spares_150.rst |

## Targets and results

The table below holds the specification's targets against the figures of release 1.3,
the last layout built by a flow of its own at 140 MHz (release 1.4 section for the
ECO's figures).
They come from `make signoff SIGNOFF_ARGS=--record`, started at 2c01b5e on the build of
the flow of d47a849 (runs/pass_1p3.rst): the flow to GDS with three repair rounds at
global route and three routed ECO rounds, the views, the whole `signoff run` in both
modes at the slow, typical and fast corners with extracted parasitics, and the
project's own checks on it. That run wrote runs/signoff.csv. The design is flat, so the
flat timing of the whole `signoff run` is the sign-off timing itself.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 7.142 ns, no negative slack | met: func +0.057 ns, shift +13.920 ns | whole `signoff run`, runs/pass_1p3.rst |
| `dc_clk` and `pclk`, extracted | 12.5 ns and 20 ns | met at every corner | same |
| Hold, slow, typical and fast corners, both modes | 50 ps uncertainty, no negative slack | met: +0.192 ns at slow, +0.115 at typical, +0.050 at fast | same |
| Slew, capacitance, fanout | Liberty's limits | met at every corner | same |
| Clock-pin slew, typical | 150 ps; 142.5 ps and no dummy load for 1.3 | met: 111.5 ps, no dummy load | same (goal) |
| Power, peak workload | at most 125.0 mW for 1.3 | 123.18 mW (1.2: 136.02 mW) | same (goal) |
| Antenna | no net over the ratio | none | same |
| DRC and LVS | no violation | DRC 0, LVS pass, router 0 | same |
| Static IR drop, peak workload | at most 1.6% per rail | 0.48% on the worst rail | same |
| Supply electromigration at 1.25 times peak | half the LEF's DC limit, 10% margin for 1.3 | least margin 17.0% (Metal1, VDD); TopVia1 29.6% | `make check_em` in that run |
| Clock nets above the last buffer level | double width and spacing | every trunk net carries the rule; 21 clk segments (51.5 um) and 1 pclk segment (1.7 um) routed narrower, the router's tapers at Metal2 pins | `make check_clocks` in that run; open |
| Clock skew and insertion, slow corner | 5% and 25% of the period | clk 0.285 ns (bar 0.357) and 1.667 ns (bar 1.786); dc_clk 0.470 ns, pclk 0.169 ns | same |
| Flow's final setup slack, slow | within 0.05 ns of sign-off's | +0.057 against +0.057 ns | `make check_correlation` in that run |
| Spare cells | about 1.5% in groups of about 16, every cell within 150 um | 56 groups, 1,064 cells and their ties (1.89%), farthest cell 142.9 um | `make check_spares` in that run |
| Pins and outline | those of 1.2 | equal: `frozen` passes ports, pins, pin order and outline against flow/pins_outline.def | same |
| Global route | no overflow | 0 on every layer | runs/pass_1p3.rst |
| Scan | eight chains, one clock each | 1,369 or 1,370 flops on each of six clk chains, 282 (dc_clk), 737 (pclk); all shift in simulation | `make gate_scan` in that run |
| Memory BIST on the final netlist | passes | passes; INJECT fails only SB0 | `make gate_mbist` in that run |
| Four-state reset | no control output unknown | every control output known | `make gate_xcheck` in that run |
| Hand-off views | read back against the specification and sign-off | abstract, models and constraints pass; the views give sign-off's worst slacks within 0.003 ns | `make check_views` in that run |
| Throughput, peak workload | at least 995 bits per 1,000 cycles | 999.9 | bench run `workload`, same sign-off run |
| Bit error rate at 6 dB Eb/N0 | bench bound 1e-2 | model 6.85e-3 (NUM_STATES 2); bench within the bound on RTL and netlists | runs/model_ber.rst; same sign-off run |
| Input level | 300 to 1,000 LSB | bench run `input_level` at both ends passes | runs/model_levels.rst; same sign-off run |
| Size | about 31,000 cells (bar 62,000) | 40,515 synthesized | same sign-off run |
| Outline (frozen) | 3:2, long side east-west | 2,052.00 x 1,368.36 um | same |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | same sign-off run |
| Coverage | 90% of lines and branches | 99.2% and 97.5% | same sign-off run |

## Release 1.4

![Release 1.4 layout, cells coloured by unit, the spare cells in use and the new wiring marked](runs/layout_1p4.png)

Release 1.4 answers a change request of the units' integrators in the APB register
file (specification, sections Resets and Bus errors; doc/interface.rst):

- CTRL resets to 0x00000000 with `presetn`, so that no channel of an unconfigured unit
  sends words to the frame synchronizer after power-on. After an APB reset the reload
  ends with CTRL = 0, and running channels send at most 5 words each (within 7.5 us)
  before it arrives; after a core reset alone the reload restores the CTRL last
  written, as in 1.3.
- A write to ID, LOCK_STATUS or MBIST_STATUS ends with `pslverr` and is ignored.
- FLAGS bit 16 is BUS_ERROR (RW1C, APB side alone), set at the end of every transfer
  that ends with `pslverr`.
- ID reads 0x43590002.

Software must write CTRL after power-on and after each APB reset (doc/integration.rst,
section Software after a reset).

The change is made in metal only on the signed-off 1.3 layout, so that the 1.3 base
masks are reused. At 71e9f3a the RTL, model and bench changes were patches in eco/
that make applied to a copy of the sources under build/metal/src, while rtl/, model/
and tb/ stayed the 1.3 sources; main has since folded them in (runs/fold_1p4.rst), and
the files named below are those of 71e9f3a. The ECO stage (eco/metal_layout.mk)
first checks the rebuilt 1.3 GDS and DEF against the committed digests of the
signed-off base (eco/base_1p3.digest, runs/base_1p3.rst), then edits the netlist from
spare cells by query (flow/metal.tcl), cuts the removed connections on Metal1 to
Metal3, routes only the new branches on Metal2 and Metal3 in a scratch session in
which every other wire is held, splices them into the DEF (scripts/metal_wires.py,
flow/metal_route.py) and builds the database, extraction, GDS and views. The trial and
the three changes of method that it took are in runs/trial_1p4.rst; the sign-off pass
is runs/pass_1p4.rst.

The ECO's own targets against the figures of the sign-off run (specification, section
Targets of release 1.4):

| Figure | Target | Release 1.4 |
|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 (`frozen`, goals) |
| Nets whose wiring changes | at most 101, the trial's count | 101 |
| Masks that change | at most Metal1, Via1, Metal2, Via2, Metal3; every other layer identical | exactly those five; every layer below Metal1 and from Via3 up has no difference |
| Hold of the new paths, fast, both modes | at least 0.200 ns | 0.269 ns at least (the new scan link), `make metal_paths` |
| Setup of the new `pclk` paths | at least 0.05 ns at every corner | 2.914 ns at least at slow; the block's worst stays 0.057 ns on `clk` |
| Slew on the BUS_ERROR flop's leaf, typical | at most 142.5 ps | 142.1 ps, the block's worst clock pin (sign-off `clock_slew_ps`) |
| `pclk` skew, slow and fast | at most 1.0 ns | 0.184 and 0.062 ns (1.3: 0.169 and 0.061) |
| Chain 7 (`pclk`) | 738 flops | 738, every chain shifts (`gate_scan`) |
| Ports, pins, pin order, outline, base layers | unchanged | unchanged (`frozen`) |

Spare cells in use (35 of 1,064): 10 inverters, 10 NAND2, 8 NOR2, 4 MUX2, 2 buf_4 and
one scan flop, all from groups 05, 13, 14, 28, 29, 39, 45 and 53 near the APB register
file. BUS_ERROR is `spare_29_sdfrbpq_0`, clocked from `clknet_leaf_21_pclk` (64.6 um of
branch, the shortest of any spare flop to a `pclk` leaf with a free slot; no spare
flop lies within 50 um of one), reset from the APB reset tree, and stitched into the
`pclk` chain between `u_cfg_bridge.pending[18]_reg` and `u_cfg_bridge.pending[17]_reg`.
Each CTRL flop gained an inverter at its data input and one from its own Q net to its
old output net, so that it holds the true bit and resets to 0. The cells by name:
`spare_05_inv_0` to `_3`, `spare_05_nand2_1`, `_2`, `spare_05_nor2_0` to `_3`,
`spare_13_buf_1`, `spare_14_mux2_0`, `spare_28_mux2_0`, `_1`, `spare_28_nand2_1` to `_3`,
`spare_28_nor2_0` to `_2`, `spare_29_inv_2`, `_3`, `spare_29_nand2_1` to `_3`,
`spare_29_sdfrbpq_0`, `spare_39_inv_0` to `_3`, `spare_39_nand2_1`, `spare_39_nor2_2`,
`spare_45_mux2_1`, `spare_53_buf_0` and `spare_53_nand2_1` (runs/trial_1p4.rst gives each
with its net and function; `check_spares` lists them on the layout).

Mask list (`make mask_list`, per-layer XOR of the 1.4 GDS against the 1.3 GDS; every
layer below Metal1 and from Via3 up has no difference):

| Layer | XOR area |
|---|---|
| Metal1 | 0.438 um2 |
| Via1 | 3.388 um2 |
| Metal2 | 1,368.291 um2 |
| Via2 | 29.773 um2 |
| Metal3 | 1,518.578 um2 |
| every other layer | 0 |

Release 1.4 against release 1.3 (sign-off's figures of the two `make signoff` runs;
slack in ns):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Setup, func slow / typical / fast | 0.057 / 1.830 / 2.552 | 0.057 / 1.830 / 2.552 |
| Hold, func slow / typical / fast | 0.192 / 0.115 / 0.050 | 0.192 / 0.115 / 0.050 |
| Setup, shift slow / typical / fast | 13.920 / 17.592 / 19.625 | 13.845 / 17.549 / 19.599 |
| Hold, shift slow / typical / fast | 0.192 / 0.115 / 0.050 | 0.192 / 0.115 / 0.050 |
| Power at the peak workload | 123.18 mW | 123.35 mW |
| Clock, sequential, combinational, macro group | 16.62, 59.41, 21.57, 25.58 mW | 16.63, 59.56, 21.58, 25.58 mW |
| Worst clock-pin slew, typical | 111.5 ps | 142.1 ps |
| Static drop, worst rail | 0.484% | 0.484% |
| Synthesized cells (of the RTL of record) | 40515 | 40633 |
| Placed cells, standard-cell area | 57,756, 1,070,650 um2 | 57,756, 1,070,650 um2 |
| New paths through spare cells, least setup at slow and hold at fast | | 2.914 ns and 0.269 ns |
| `pclk` skew, slow and fast | 0.169, 0.061 ns | 0.184, 0.062 ns |
| clk skew and insertion, slow | 0.285, 1.667 ns | 0.285, 1.667 ns |
| EM least margin, Metal1 VDD / VSS | 17.0% / 26.9% | 16.9% / 26.9% |
| EM, Metal4, Via4, Metal5, TopVia1, TopMetal1 (VDD) | 44.0%, 85.4%, 35.9%, 30.4%, 61.2% | 43.9%, 85.4%, 35.7%, 30.3%, 61.1% |
| New wiring | | Metal2 6,603.2 um, Metal3 7,329.9 um, 180 Via1, 751 Via2 |

The 1.4 verdict: `SIGNOFF PASS cyanite_sync_metal: 31 passed; not applicable: rebuilt,
levels, record` in `make signoff SIGNOFF_ARGS=--record` at 71e9f3a, which wrote the
configuration's rows of runs/signoff.csv (runs/pass_1p4.rst), and `signoff run --release`
on the ECO configuration, run on the database of ed0ffc2 (build/signoff/metal_release):
`SIGNOFF PASS cyanite_sync_metal: 32 passed; not applicable: rebuilt, levels`, record
included, under the release bars. The bench,
mutants (29 of 30, 19 of 20 in control) and coverage (99.4% of lines, 97.8% of
branches) ran on the patched RTL in that run, and the two planted faults of the ECO fail
the bench. Of the own checks on the ECO layout, gate_scan, gate_xcheck, gate_mbist,
check_em, check_views, check_correlation and the mask list passed in that call;
check_clocks failed on its open item, and check_floorplan and check_spares failed on
attributes that the DEF of the database lost, which ed0ffc2 restores with no change of
layout; `make metal_checks` on that database passes every own check but check_clocks. doc/integration.rst is brought to 1.4.

## Release 1.3

Release 1.3 is the layout, views and notes that the flow of d47a849 builds from the 1.2
RTL, signed off by `make signoff` started at 2c01b5e; the tag `v1.3` marks the commit
that adds this README's figures and the run records to it. No RTL changed: the polarity
patches of 1.2 are folded into rtl/, model/ and tb/, the synthesis equals 1.2's netlist,
and `equiv` and `rtl` hold the layout to the 1.2 function. 1.2 took 136.0 mW at the peak
workload, 29.0 mW of it in the clock tree, and the block runs at 125 C in sealed units,
so 1.3 takes the power out of the implementation (specification, section Power):

- Timing that sign-off agrees with: every stage reads sign-off's standard-cell Liberty
  and extraction corners. The kit's own Liberty, which the flow read up to 1.2, loads
  late paths by its capacitance ranges, and the flow over-repaired against -0.051 ns
  where sign-off read +0.158 ns (runs/correlation.rst).
- Clock tree: every tree buffer is sized down to the smallest that keeps its loads'
  slew within 0.16 ns at slow, leaves to buf_1, buf_2 or buf_4 and the first two trunk
  levels to buf_8; pads are buf_1 chains instead of delay cells; the dc_clk and pclk
  trees have no dummy load. The late S10 and S11 branch keeps its delay.
- Sizing: setup is repaired to a 50 ps guard band, a power recovery step follows the
  global route repair, the routed rounds bar small buffers and delay cells outside hold
  repair, and the third round gives far loads of failing paths a buffer of their own.
- Supply EM: the wide Metal5 band under the keep-out's south edge now runs its whole
  length, four pitches deep (runs/em_keepout.rst).
- Spare cells: 56 groups for later metal-only ECOs (runs/spares.rst).
- Pins and outline come from flow/pins_outline.def, a DEF of the 1.2 layout, so 1.3 is a
  drop-in for 1.2 (runs/pins_def.rst).

A trial of the tree and sizing on the 1.1 placement estimated 122.6 mW before the full
run (runs/trial_1p3.rst). Release 1.3 against release 1.2 (sign-off's figures of
`make signoff` at 8efb829 and of the 1.3 run; slack in ns):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Power at the peak workload | 136.02 mW | 123.18 mW |
| Clock, sequential, combinational, macro group | 29.00, 59.93, 21.51, 25.58 mW | 16.62, 59.41, 21.57, 25.58 mW |
| Internal, switching, leakage | 106.57, 29.43, 0.015 mW | 95.11, 28.06, 0.014 mW |
| Clock tree cells, repair buffers | 28.45, 5.69 mW | 16.06, 5.39 mW |
| Units: sample buffer, matched filters, detector, interpolator, timing recovery, traceback | 25.46, 19.83, 19.01, 15.72, 9.28, 6.44 mW | 25.43, 19.64, 18.95, 15.83, 9.31, 6.34 mW |
| Setup, func slow / typical / fast | +0.158 / 1.775 / 2.471 | +0.057 / 1.830 / 2.552 |
| Hold, func slow / typical / fast | 0.209 / 0.108 / 0.059 | 0.192 / 0.115 / 0.050 |
| Setup, shift slow / typical / fast | 14.445 / 17.875 / 19.765 | 13.920 / 17.592 / 19.625 |
| Hold, shift slow / typical / fast | 0.209 / 0.107 / 0.052 | 0.192 / 0.115 / 0.050 |
| Worst clock-pin slew, typical | 148.4 ps | 111.5 ps |
| clk skew and insertion, slow | 0.300, 1.689 ns | 0.285, 1.667 ns |
| clk tree | 255 buf_16 trunk, 1,120 buf_8 leaves, 423 pads (151 delay cells), 15 dummy loads | 15 buf_16 and 232 buf_8 trunk, 1,124 leaves (buf_1 to buf_4, one buf_8), 377 buf_1 pads |
| EM least margin, Metal1 VDD / VSS | 4.7% / 8.5% | 17.0% / 26.9% |
| EM, Metal4, Via4, Metal5, TopVia1, TopMetal1 (VDD) | 40.4%, 84.4%, 31.7%, 25.8%, 54.5% | 44.0%, 85.4%, 35.9%, 30.4%, 61.2% |
| Static drop, worst rail | 0.527% | 0.484% |
| Placed cells, standard-cell area | 56,791, 1,085,238 um2 | 57,756, 1,070,650 um2 |
| Spare cells | none | 56 groups, 1,400 cells with ties and gates |
| Pins, pin order, outline | | equal to 1.2 |

The 1.3 verdicts: `SIGNOFF PASS cyanite_sync: 31 passed; not applicable: rebuilt,
levels, record` in `make signoff`, and `signoff run --release` on the same build
(build/signoff/release): `SIGNOFF PASS cyanite_sync: 32 passed; not applicable: rebuilt,
levels`, record included, under the release bars, which let no sign-off item stay
open. Of the project's own checks, gate_scan,
gate_xcheck, gate_mbist, check_em, check_floorplan, check_views, check_correlation and
check_spares pass; check_clocks fails on its open item (below). The setup margin at
slow fell from 0.158 to 0.057 ns, since the flow now stops at a 50 ps guard band on
sign-off's own timing. doc/integration.rst and its pin and tap tables are brought to
1.3; the views keep their names under build/flow/views/.

## Release 1.2

Release 1.2 is the layout, views and notes that `make signoff` built at commit 8efb829
from the release 1.1 database; the tag `v1.2` marks the commit that adds this README's
figures and the run records to it. It adds the POLARITY register (0x01C, INVERT in bits
[7:0], reset 0): bit c inverts every data bit of channel c's output words, applied as a
word is written into the output FIFO, without a restart and without touching
`m_axis_tid` or `m_axis_tuser` (doc/specification.rst, section Data polarity; doc/interface.rst).
POLARITY crosses to the core in the STARVE_LIMIT transfer, below CTRL in the bridge
order, and is reloaded with the other core registers after either reset.

The change was an ECO, not a new run of the flow. At 8efb829 the RTL, model and bench
changes were patches (eco/polarity_rtl.patch, eco/polarity_bench.patch) that make
applied to a copy of the sources under build/polarity/src/, with the release 1.1
sources, constraints and flow scripts unchanged; 1.3 folds them into the sources.
flow/polarity.tcl of that commit edited the database of the third routed
repair round: it adds 16 scan flip-flops and the decode, read-back, bridge index, select
and 32 XNORs, rewires the nets that they cut, places the new cells in free sites with
every start cell locked, sized only new cells, and routed again only nets whose pins
changed (specification, section Polarity ECO). The ECO had its own sign-off
configuration (signoff/cyanite_sync_polarity.toml, whose locked limits file stays in
signoff/, and its own design file eco/design.json), whose `equiv` check compared the ECO layout with the
patched RTL's synthesis and whose `frozen` check compared it with the 1.1 final
database.

The ECO's frozen figures against its targets, set from a trial run of the edit before
sign-off (runs/trial_polarity.rst), from the whole `signoff run` of the ECO
configuration in `make signoff SIGNOFF_ARGS=--record` at 8efb829 (runs/pass_polarity.rst):

| Figure | Target | Trial (8e72583) | Release 1.2 |
|---|---|---|---|
| Cells added | at most 120 | 107 | 111 |
| Cells removed | 0 | 0 | 0 |
| Cells resized | 0 | 0 | 0 |
| Cells moved | 0 | 0 | 0 |
| Nets rerouted | at most 600 | 546 | 562 |
| Ports, pins, pin order, outline, placement | unchanged | pass | pass |

The antenna repair added 5 diodes besides, which `frozen` does not count as cells; the
layout picture marks 116 new instances.

Release 1.2 against release 1.1, both from the same `make signoff` call at 8efb829
(sign-off's figures, slack in ns):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup, func slow / typical / fast | +0.158 / 1.775 / 2.471 | +0.158 / 1.775 / 2.471 |
| Hold, func slow / typical / fast | 0.209 / 0.108 / 0.059 | 0.209 / 0.108 / 0.059 |
| Setup, shift slow / typical / fast | 14.462 / 17.914 / 19.773 | 14.445 / 17.875 / 19.765 |
| Hold, shift slow / typical / fast | 0.209 / 0.107 / 0.049 | 0.209 / 0.107 / 0.052 |
| Placed cells, standard-cell area | 56,675, 1,082,807 um2 | 56,791, 1,085,238 um2 |
| Power at the peak workload, clock group | 135.8 mW, 29.0 mW | 136.0 mW, 29.0 mW |
| Static drop VDD / VSS | 0.512% / 0.526% | 0.512% / 0.527% |
| EM least margin, Metal1 VDD / VSS | 4.8% / 9.1% | 4.7% / 8.5% |
| EM least margin, TopVia1 VDD / VSS | 26.0% / 25.0% | 25.8% / 24.9% |
| clk skew and insertion, slow | 0.299, 1.687 ns | 0.300, 1.689 ns |
| Worst clock pin slew, typical | 148.4 ps | 148.4 ps |
| DRC, LVS, antenna, routing | 0, pass, pass, pass | 0, pass, pass, pass |

The new logic's own paths have margin: the FIFO's write data, which now passes an XNOR,
read -0.041 ns at slow on the flow's own extraction against the block's -0.051 ns there,
and sign-off's worst setup path is the same as in 1.1. The 1.2 verdicts:
`SIGNOFF PASS cyanite_sync_polarity: 31 passed; not applicable: rebuilt, levels, record`
in `make signoff`, and `signoff run --release` on the same build
(build/signoff/release_polarity): `SIGNOFF PASS cyanite_sync_polarity: 32 passed; not applicable: rebuilt, levels`, record included, under the release bars, which let no item stay open.

One item of the project's own checks stayed open on the 1.2 layout, as on 1.1:
19 clk segments (43.2 um) and 1 dc_clk segment (1.5 um) of trunk-rule nets under double
width (`check_clocks`).

## Release 1.1

Release 1.1 is the layout, views and notes that `make signoff` built at commit 7ba70a0
(flow stages of 280d50d); the tag `v1.1` marks the commit that adds this README's
figures and the run records to it. Between the two, the RTL, constraints and flow
scripts are unchanged. `signoff run --release` on the same build (build/signoff/release)
gave `SIGNOFF PASS cyanite_sync: 31 passed; not applicable: frozen, rebuilt, levels`,
record included, under the release bars, which let no item stay open.

One item of the project's own checks stayed open: 19 clk segments (47.1 um) and 1 dc_clk
segment (1.5 um) of trunk-rule nets are routed under double width, the router's tapers
at Metal2 pins (`check_clocks`, runs/pass_137d454.rst).

What a release contains: the RTL (rtl/), constraints of both modes (constraints/), the GDS
with the kit's cell and SRAM layouts, and the views of doc/integration.rst: LEF
abstract, Liberty models of the functional mode at the slow, typical and fast corners
and of the shift mode at slow and fast, the final netlist, SPEF per corner and a
self-contained SDC per mode. All of them are rebuilt by `make views` from committed
files; none is committed.

To integrate it, the chip must know: the block is 2,052.00 x 1,368.36 um with the PLL
keep-out in its north-east corner and nothing on TopMetal2; it is fed at five tap
points on its horizontal centreline, whose TopMetal2 straps are sized from the tap
currents of doc/integration.rst; `clk`, `dc_clk` and `pclk` are asynchronous to each
other; `test_mode` and `scan_en` must be held low in the functional mode; the timing
models exclude the block's 5% derates and any port driver, which the chip's timing adds.

Release 1.0 (tag `v1.0`, layout of b0c1672) was not signed off: setup at slow missed by
0.122 ns, two BIST address pins broke the slew limit and one `dc_clk` register the
clock slew limit (runs/pass_b0c1672.rst). 1.1 supersedes it.

## Status

Figures of this section come from the commits and runs named in each paragraph; the
README itself is at the commit that adds it.

**Main is not signed off, and release 1.5 is not signed off.** The 1.5 layout of
record, built from the mended RTL on branch rebuild-1.5 and judged by `make signoff
SIGNOFF_ARGS=--record` at 9a0d10a, gave `SIGNOFF OPEN cyanite_sync_150 (not signed
off): 30 passed; open: goals`: every check passes but the power goal (143.15 mW
against 136.0). The project's own checks pass but check_clocks (3 trunk segments,
1.6 um, under double width) and check_spares (section Release 1.5,
runs/pass_3de1399.rst). Main's sources, constraints and flow scripts, from d1e1e1d,
are those of that branch, so `make signoff` of main builds that layout: a run of it
at d1e1e1d from an empty folder took 4 h 31 min and gave the same verdict, with the
record group passing (all 17 recorded figures equal) and the same own-check failures
(section Release 1.5, runs/rebuild_d1e1e1d.rst).

The RTL holds the fix of the CTRL fault of section Releases (2a9e4e6): the core_reset
run of the bench, which failed on the earlier RTL at both periods, passes, with every
other run, mutants (29 of 30 and 19 of 20) and coverage (99.4% of lines, 97.8% of
branches) as before (runs/ctrl_reset_bug.rst), and again in the sign-off run of
9a0d10a.

CI (`.ci/run`) passed on 96e7a9a in a fresh clone with HOME unset: 17 passed, 0
failed, in 24 min 21 s (the function of both grades with mutants and coverage at
6.666 ns, the memory test faults, the traceback equivalence and its bad input, the
trunk notch finder, the flow of the 150 MHz grade through global placement, `signoff
run --early` of its configuration, the floorplan checks, the spare check against its
listed miss, one control cell 108.6 um from every group (`make check_spares_listed`),
and the bad inputs of the spare check and its comparison, the correlation, the power
table and the power estimate). The later commits change the documents and run records
only.

**Release 1.4 is signed off by `signoff`: SIGNOFF PASS**, at 71e9f3a (tag `v1.4`). Its
figures come from `make signoff SIGNOFF_ARGS=--record` at 71e9f3a on the 1.3 build
that the digests were taken from: `SIGNOFF PASS cyanite_sync_metal: 31 passed; not
applicable: rebuilt, levels, record`, every goal met (cells added, removed, resized and
moved 0, nets rerouted 101, throughput 999.9, outline); the own checks passed except
check_clocks on its open item and check_floorplan and check_spares, which failed on
database attributes and pass on the database of ed0ffc2 (no change of layout,
runs/pass_1p4.rst). `signoff run --release` on the ECO configuration, on the database
of ed0ffc2 (same layout), gave `SIGNOFF PASS cyanite_sync_metal: 32 passed; not
applicable: rebuilt, levels`. CI passed on ae24f71 with the ECO configuration's checks.

A clean clone of 3f785ad rebuilt 1.3 with `make signoff` in 163 min 54 s, with a DEF
byte for byte that of the signed-off build, a GDS that passes the base check and
sign-off figures equal to those of the signed-off run (runs/base_1p3.rst).
The same clone, updated to 71e9f3a, ran `make signoff` for 1.4 in 40 min 47 s: the ECO
stages made a DEF byte for byte that of this checkout, and its sign-off gave the same
108 figures but the RTL simulation time. It failed `record` only, as runs/signoff.csv had
no row of the ECO configuration before the run of this checkout wrote one, and its own
checks failed as those of this checkout did at 71e9f3a. Updated again to 5b00574, the
clone's `make signoff` redid the ECO from the edit on (its stage stamps had changed) in
44 min 44 s: the same DEF byte for byte, `SIGNOFF PASS cyanite_sync_metal: 31 passed;
not applicable: lock, rebuilt, levels` (no lock beside the clone), the same 108 figures
but the RTL simulation time, the mask list passing, and `failed: check_clocks` only, its
open item. The 1.3 rebuild and the two ECO calls of that clone took 164, 41 and 45 min
at the pinned thread count.

Release 1.3 stays signed off as recorded in section Release 1.3 (`make signoff_1p3`
runs its configuration on the same build).

Closed:
- the CTRL fault of the configuration bridge: the mend in the RTL (2a9e4e6), the
  core_reset run failing before it and passing after it at both periods, the true
  reason of the reset bridge's crossing waiver, and the layout of the mended RTL built
  and judged by `make signoff` at 9a0d10a (runs/ctrl_reset_bug.rst,
  runs/pass_3de1399.rst);
- release 1.5, the layout in all but power and two own checks: synthesis to GDS and
  views at 6.666 ns on the 1.4 outline, pins and macro places, with setup and hold met
  in both modes at every corner, slew and capacitance, the `clk` tree within its
  insertion and skew bars (1.600 and 0.243 ns), clock-pin slew 105.2 ps, routing, DRC,
  LVS, antenna, drop, EM (11.2%), frozen, the twelve runs, mutants, coverage, the
  gate-level scan, memory test and reset runs, the views, and the flow's slack equal to
  sign-off's (runs/pass_3de1399.rst); the spare obstructions' route trial and the
  clock gating probe (runs/spares_150.rst, runs/power_gating_150.rst);
- release 1.5, step 2, in part: the eight RTL items of the plan made or set aside with
  their reasons (six made, each shown equal to its 1.4 form by proof or, for the
  detector's full-width dot products and units, by 2,000,000 random comparisons; S2 taken by synthesis and
  placement instead; the output grant held by placement), the twelve runs, mutants and
  coverage on the merged RTL, every stage met at global route, the placement regions,
  the tree built by level with single pads and late groups with their own delay, the
  channel stripes of the grid, the denser spare groups with their clock rule, the
  power estimate on the database's own workload activity, and R42 to R46;
- release 1.5, step 1: the grade's limits, the fold of the 1.4 sources with its proof,
  the bench at either grade with its change table and its bad source, mutants and
  coverage at 6.666 ns, the grade in the specification, R38 to R41, the flow's
  functional timing under case analysis with shift-mode hold, the trial through
  global route with its stage table, tree budget, power estimate and RTL plan, and CI
  on both grades;
- release 1.4: the four register changes in the specification and interface with the
  reset rule per domain and the software note; RTL, model and bench as patches in eco/
  (bench cases written from the specification's text; the twelve runs pass on the
  patched RTL, three of them changed); mutants and coverage of the patched RTL at the
  block's bars; the 1.3 base digests and their check, seen to stop the edit on a
  changed base (runs/base_1p3.rst); the ECO stage with its trial (runs/trial_1p4.rst);
  the mask list and its bad input; the ECO configuration with its goals; the own
  checks on the ECO layout; design review rows R33 to R37;
- release 1.3: power, spare cells and pins of 1.2 (section Release 1.3);
- release 1.2: POLARITY as a functional ECO on the 1.1 layout, signed off at 8efb829;
- RTL at full size, NUM_STATES 2, and the self-checking testbench of twelve runs;
  bench, gate simulation, equivalence, RTL match, mutants and coverage pass;
- constraints of `func` and `shift`, crossings listed by scheme and passing;
- the flow from synthesis to GDS and views, one script per stage with a checkpoint
  each; setup and hold at every corner in both modes; slew, capacitance and fanout;
  clock slew; supply electromigration; memory test paths;
- every check of `signoff`: DRC, LVS, antenna, routing, grid, drop, power, placement,
  macros, structure, crossings, SDC, exceptions, constraints, slack, electrical,
  clocks, frozen, goals;
- the project's own checks, each seen to fail on its bad input (`make gate_bad`,
  `make check_layout_bad`, `make check_floorplan_bad`, `make check_views_bad`,
  `make check_spares_bad`, `make check_spares_listed_bad`, `make check_correlation_bad`, `make power_breakdown_bad`,
  `make power_estimate_bad`, `make mbist_faults_bad`, `make bench_fixed_rate_bad`, `make trial_paths_bad`,
  `make tree_levels_bad`, and the notch finder in `tests/cases/trunk_notch.tcl`;
  `make base_check_bad`, `make metal_base_bad` and `make mask_list_bad` at 71e9f3a).

Open, in tb/pending with its figure and reason (runs/pass_3de1399.rst):
- `goals:power_mw`: 143.15 mW against 136.0 mW. The tree's speed rounds, its gate
  clones and the faster datapath take it over; three tree variants and the gating of
  registers that hold their value do not reach the goal;
- `check_clocks`: 3 clk trunk segments (1.6 um) under double width, the router's
  tapers at Metal2 pins (21 segments, 51.5 um, on 1.3 and 1.4);
- `check_spares`: 59 of 3,444 spare inputs under another net's Metal2 (no obstructions,
  since they stalled the detailed route), one control cell 108.6 um from every group,
  one spare gate 50.8 um from its leaf and one on the minority clock.

No limit of the locked files was found to misstate the requirements.

Open for release 1.5 beyond the list:
- the power goal, which needs a change of architecture or of the goal: the clock
  group, and the datapath that works on every cycle;
- `signoff run --release` and the tag, which wait for the power goal; `make signoff`
  of d1e1e1d from an empty folder took 4 h 31 min (runs/rebuild_d1e1e1d.rst);
- a form of the detector's Booth rows as AND-OR selects (about 250 fewer cells) gained
  no timing beyond ABC's spread and made global placement diverge on a trial build, so
  it was dropped; the dot module's unused signed addends still cost its tree a stage;
- design review R38, R40 and R42 to R46 stay open until the layout is signed off.


Known weaknesses, found by runs or by reading, and not yet answered. Those of the
1.5 build come first, then those of the 150 MHz trial and of releases 1.3 and 1.4.
- Global placement with the trace regions is close to the placer's divergence guard:
  the mended netlist, one flop and a few gates more, stopped it at a region density
  of 0.50, and the density of 0.45 that converges was found on that netlist alone.
- The control areas are fixed boxes, so each new placement can move a control cell
  out of reach: on the mended netlist's placement one output-unit control cell lies
  108.6 um from every group, which CI's spare step takes as a listed miss
  (tb/spares_global_place.txt).
- The output FIFO's word paths hang on cells with no larger size (`xor2_1`,
  `o21ai_1`) that placement sets far from their loads; the first routed round buffers
  them, and placement does not.
- Each routed round judges the nets it adds without their wires, so its estimate can
  be far from the next extraction: the third round of the 1.5 build estimated
  +0.051 ns and extracted -0.342 ns after its far-load buffers, and the fourth round
  was added to mend that.
- The layout's figures were repeated on one machine of this kind with the flow's
  pinned thread counts (8, detailed routing 14); runs with other thread counts or on
  other machines were not compared with them.
- The six routed rounds are fixed in the flow. On the layout of record the fourth and
  sixth changed nothing, and the fifth routed `clock_trunk1_57_net` again by name for a
  notch of the earlier layout that this one did not have; each round still routes the
  160 to 166 trunk and clock nets that the router drops again.
- The worst setup path of the layout of record (+0.069 ns) starts at a memory-test read
  register, `sb_bist_rd_data[37]`, whose flop of the smallest size drives 240 fF at
  1.5 ns of slew into the interpolator; the repair rounds did not size it, since the
  path met setup.
- The control areas and the spare gates' leaves are fixed ahead of placement and the
  tree, so a change of placement can leave a control cell or a gate out of reach, as
  on the 1.5 layout; main's wider areas met the rules on its own placement only.
- The output FIFO's 16 clock gates became 224 in the tree stage, each with the
  test-control and enable loads of a gate. On the earlier layout (6bfc0ca) the EM hotspot
  east of the fourth tap lay under that area (-16.1%); the layout of record keeps
  11.2% at its worst (Metal1 VSS, west of the first tap) with the same grid, and the
  cause of the difference was not analysed.
- The trial's power estimate (135.6 mW against 136.0) and its tree figures rest on the
  placement estimate of the wires and on the 1.3 run's activity scaled to 6.666 ns; the
  register clock-pin power of ungated registers is taken from gated registers of the
  same cell, since the timer ignores activity set on an ungated clock pin. On its own
  workload activity the same database reads 134.33 mW, 134.93 mW with the offset to
  sign-off (`make power_estimate` at 2fe0e41, runs/power_estimate_150.rst), still on
  the placement estimate of the wires.
- The tree stage's estimate routes run without the trunk rule, since with it the
  installed router stopped on GRT-0183 at 20, 30 and 40 congestion iterations; the
  arrivals at a trunk's loads moved by under 1 ps with the rule off. The step 2 tree
  stage was run once by hand with make's environment after that fault.
- The worst `clk` path at global route has one `xor2_1` of 1.243 ns on a long net,
  which the repair at global route, run without buffering, does not mend.
- `make equiv_detector` and `make equiv_front` read the 1.4 forms from the git history,
  so they fail in a shallow clone, and CI does not run them; `make equiv_traceback`
  carries its reference and runs in CI.
- The grid and spare records rest on estimates before routing; the grid estimate uses
  the timer's toggle rates scaled to the 1.2 shares and is harsher than sign-off.
- Test-control fanout trees are built with their case analysis lifted at placement
  alone; later repairs leave those nets as they are, since both modes hold them.
- No bench run reaches the reload window's bound (2 words a channel at 6.666 ns, 3 at
  7.142 ns), so the bound of 6 words rests on the specification's derivation.
- `make bench_one` builds with the two-state clock-gate model of the memory test
  bench, since the kit's own model needs its specify block's delayed nets.
- The shift-mode hold of the trial's global route database (`make trial_shift`) is read
  on the placement estimate.
- The BUS_ERROR flop's clock branch is 64.6 um, over the plan's 50 um, because no spare
  flop lies nearer a `pclk` leaf with a free slot; its leaf's slew (142.1 ps at
  typical) is now the block's worst clock pin, 0.4 ps under the 1.3 goal.
- The ECO's logic reaches spare groups 150 to 300 um from the response flops
  (`spare_13`, `spare_14`, `spare_45`, `spare_53`), since 254 spare cells have another
  net's wire over a pin and are passed over; the new wiring is 13.9 mm long. Spare
  groups placed clear of routing would serve a later ECO better.
- The ECO's wiring step clears tie-net wire around new landings and joins the pieces
  again, so 101 nets change, 23 of them tie nets and clock-gate nets of spare groups;
  its connectivity guard approximates via pads, and `lvs` and `parasitics` of sign-off
  are the checks of record.
- The wiring step's anchor list (eco/metal_anchors_skipped.txt) was found in an earlier
  attempt of the trial and has no effect on the final method, where a changed net's
  wires are pins of their own.
- A DEF does not carry database attributes, so the ECO database takes the floorplan's
  starting areas and the spares' dont_touch from the 1.3 database by name.
- Setup at slow has 0.057 ns of margin at sign-off and hold at fast 0.050 ns: the flow
  now stops at its guard bands on sign-off's own timing, where 1.2 had 0.158 ns of
  setup from repairing against the kit's Liberty.
- Each traceback engine's state chain lies in the channel at its survivor macro, while
  every multiplexer of it also drives a result register beyond the macro. The chain
  missed setup by 0.10 ns after two routed rounds; the third round's far-load buffers (7
  of them) mend it, but the placement that splits the engines stays.
- The flow of 1.3 and 1.4 timed `scan_en` and `test_mode` against clock gates and
  resets in a mode of its own, which sign-off's modes hold by case analysis (down to
  -0.523 ns in the routed rounds). Main's flow now times the functional mode as
  sign-off does and repairs shift-mode hold in a stage of its own.
- The power recovery step at global route sizes cells down without regard to slew, so a
  third repair round follows it, and it saved about 0.3 mW. Buffer removal is left out
  of the global route repair, since with it the incremental router stopped on a wrapped
  edge usage (GRT-0229).
- The spare cells are 1.89% of the cells, above the aim of about 1.5%, because the
  150 um rule takes 56 groups, four of them in the survivor channel.
- The pads of the clk tree (377 buf_1) still balance the clock gates' branches, which a
  gate with its small leaf buffer makes early; the first two trunk levels at buf_8 left
  them so.
- The nets that a routed ECO round adds carry no extracted parasitics until the next
  extraction, so a round sizes and buffers against paths that look faster than they
  are; estimated parasitics cannot join the extraction in one session (EST-0104).
- The bench cannot tell at the ports whether POLARITY crosses ahead of a CTRL written
  with it, nor see the core copy's clear by a core reset; a mutant that resets the core
  copy to ones is therefore unobservable. The specification's bounds on old-polarity
  words (20 alone, 26 with every lower register waiting) are far from tight.
- With `--seed 2`, the mutants check draws survivors in logic older than 1.2; the
  default draw passes.
- The detailed router drops segments of trunk-rule wires when it reads a routed
  database, so each ECO round routes those nets again (148 to 160 nets in 1.3).
- Acquisition with a 2% nominal-rate error has a rare tail: 2 of 1,200 model runs at
  two states locked after more than 1,500 bits (runs/model_ber.rst).
- The input level range was run in the model at 6 dB Eb/N0 only, without a carrier
  frequency offset (runs/model_levels.rst).
- The flow takes its standard-cell Liberty, the wire RC rules of its placement model,
  the extraction rules and the GDS layer map from the installed flow's platform files
  under `$FLOW_HOME` at run time.
- The stage stamps hold the build folder's path as given (FLOW_DIR) and the thread
  count, so a target called on the same build under another spelling of that path or
  another THREADS finds every stage out of date and rebuilds the flow.
- The congestion map is drawn from the global router's guides, which are widened by a
  gcell on each side, so it shows relative demand, not the router's own usage.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking top-level testbench; tb/gate/ holds the benches of the gate-level checks |
| model/ | bit-true Python reference model, BER and acquisition scripts, coefficient generator |
| constraints/ | SDC of the functional and scan-shift modes, and one file per speed grade with the core clock's period |
| flow/ | Yosys and OpenROAD scripts, one per stage, their settings and make targets, and the pins-and-outline DEF of the 1.2 layout (generated by scripts/pins_def.py) |
| scripts/ | the project's own checks, the trial's reports (stage table, clock tree levels and their budget), single bench runs, GDS streaming and the layout and congestion pictures |
| signoff/ | sign-off configurations of the 150 MHz grade and of the 140 MHz function, their shared part, the locked limits (those of the 1.2 and 1.4 ECOs included, which the lock still compares) and the list of open items |
| doc/ | specification, interface and design review |
| runs/ | run table and records of the runs that decided something |
| tests/cases/ | inputs written for the project's own checks, bad inputs included |
| tests/faults/ | faults planted by sign-off's `faults` check |
| design_150.json, design_140.json | design files of the two grades (`clk` at 6.666 and 7.142 ns) |

## Tools

The flow needs the tools of the machine as installed: `signoff` (the sign-off command,
which judges every check), Yosys with its built-in slang front end, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy,
GNU make, the IHP SG13G2 kit under `$PDK_ROOT` and the kit's platform files of the
installed flow scripts under `$FLOW_HOME` (wire RC, extraction rules, GDS layer map).

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of `signoff` on the 150 MHz configuration (lock, design,
bench, mutants, coverage at 6.666 ns) and the design and bench checks of the 140 MHz
one (7.142 ns), the memory test faults, the flow of the 150 MHz grade through global
placement, `signoff run --early` of its configuration on that database, the floorplan
check (every pin against the outline DEF) and the spare-cell check on it, each check's
bad input, and ends with a line
`N passed, N failed`. Other targets:

| Target | Result |
|---|---|
| `make test` | lock, design and bench checks of `signoff` at both grades |
| `make synth` ... `make cts`, `make shift_hold`, `make global_route`, `make route`, `make eco` to `make eco6`, `make final`, `make gds` | flow stages of the grade that `CLOCK_PERIOD` names (6.666 by default), each leaving a checkpoint under build/flow/; `spares` places the spare cells between `grid` and `global_place`; `shift_hold` repairs the shift mode's hold after the tree; `eco2` to `eco6` are the later routed repair rounds, the fifth with the test controls' case analysis lifted and the sixth by sizing alone |
| `make trial_150` | the trial's reports on build/flow: stage table (`make trial_paths`), tree levels and clock power on the tree and global route databases (`make tree_levels`), shift-mode hold (`make trial_shift`), runs/layout_trial_150.png and runs/congestion_trial_150.png (`TRIAL_150_NAME=step2_150` names the pictures of runs/step2_150.rst) |
| `make equiv_detector`, `make equiv_front`, `make equiv_traceback` and their `_bad` targets | the rewritten detector arithmetic, timing recovery and traceback engine against their 1.4 forms (proofs, and random comparisons where the detector's proofs do not decide), and each check on a wrong copy, which must fail; the first two read the 1.4 forms from the git history |
| `make grid_em` | the supply grid's drop and currents on a placed database before routing, judged by `check_em` (an estimate, runs/grid_150.rst) |
| `make wire_rc_fit_placement` | the placement wire model fitted to a global route database (runs/place_150.rst) |
| `make tree_levels_late_bad` | the tree report on a late-group table with a bad entry, which must fail |
| `make trial_paths_bad`, `make tree_levels_bad` | the stage table on a map that leaves registers unmatched, and the tree report on a budget without its leaf level, which must fail |
| `make bench_one`, `make bench_fixed_rate_bad` | one bench run on the RTL with sign-off's Verilator options, and the workload run at 6.666 ns with a source fixed at 8.75 Mbeat/s, which must fail on its throughput |
| `make views` | hand-off views of the final database under build/flow/views/ (doc/integration.rst) |
| `make check_views`, `make check_views_bad` | the views read back against the specification and the sign-off run, and the same check on bad views |
| `make pin_table` | the pin and tap current tables of doc/integration.rst, from the final database and the sign-off run |
| `make mbist_faults`, `make mbist_faults_bad` | the memory test with a fault at the last read of each macro, on the RTL |
| `make wire_rc_fit`, `make wire_rc_correlate` | the wire model fitted to a routed database's extraction, and its correlation |
| `make signoff` | the 150 MHz grade: the flow to GDS at 8 threads, the views, the whole `signoff run` of signoff/cyanite_sync_150.toml and the project's own checks; `SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv. The 1.5 layout of record was built by it on branch rebuild-1.5 (runs/pass_3de1399.rst), whose spare areas differ from main's; releases 1.1 to 1.4 are signed off from their own commits (section Releases) |
| `make gate`, `make check_em`, `make check_clocks`, `make check_floorplan`, `make check_spares`, `make check_correlation` | the project's own checks, one at a time |
| `make gate_bad`, `make check_layout_bad`, `make check_spares_bad`, `make check_correlation_bad`, `make power_breakdown_bad` | the same checks on their bad inputs, which must fail |
| `make power_breakdown` | sign-off's power by group, unit and cell kind (the specification's power tables) |
| `make power_gating`, `make power_gating_bad` | clock-pin power of every register and the saving of a clock gate per bank of registers that hold their value, from a power estimate's session (runs/power_gating_150.rst); and the same on a register table that does not match the netlist, which must fail |
| `make power_estimate`, `make power_estimate_bad` | workload power of a flow database (`ESTIMATE_DB`, global route by default) on its own gate-level workload run at typical, with the offset to sign-off against the grade's goal and the tables by group, unit and cell kind in build/power_estimate/budget.rst (runs/power_estimate_150.rst); and the same on an activity that annotates no cell pin, which must fail |
| `make pins_def` | the pins-and-outline DEF from the 1.2 layout, when that layout is in build/polarity/ |
| `make model` | the reference model's BER run |
| `bash scripts/sizing.sh` | synthesis at NUM_STATES 2, 4 and 8 |

A stage reruns when the content of its scripts, constraints or settings changes
(flow/inputs.sh), not their dates, and only then do the later stages rerun.
