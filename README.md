# cyanite-sync

cyanite-sync is the symbol synchronizer and reduced-state trellis detector of an
eight-channel SOQPSK-TG telemetry receiver, implemented as one flat block
(`cyanite_sync`) in IHP SG13G2. One datapath serves the eight channels in turn, one bit
per cycle of the 140 MHz core clock, so each channel runs at up to 17.5 Mb/s. Samples
arrive over AXI4-Stream at two complex samples per bit on the downconverter clock,
decided bits leave over AXI4-Stream in 32-bit words, and an APB register file sets the
loop gains, rates and lock levels. The block holds four two-port 256x32 sample-buffer
SRAMs and eight single-port 256x16 survivor SRAMs.

![Routed layout, cells coloured by unit](runs/layout_routed.png)

## Targets and results

The table below holds the specification's targets against the figures measured so
far. Each figure names the run record under runs/ and the commit whose sources made it.
The design is flat, so the flat timing of the whole `signoff run` is the sign-off timing
itself; no partition timing has to be added to it.

The current figures come from `make signoff SIGNOFF_ARGS=--record` in a fresh clone at
7ba70a0, whose flow stages are those of 280d50d (runs/pass_137d454.rst): the flow to GDS
with the repair at global route and three routed ECO rounds, the views, the whole
`signoff run` in both modes at the slow, typical and fast corners with extracted
parasitics, and the project's own checks on it. That run wrote runs/signoff.csv.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 7.142 ns, no negative slack | met: func +0.158 ns, shift +14.462 ns | whole `signoff run`, 7ba70a0 (flow 280d50d), runs/pass_137d454.rst |
| `dc_clk` and `pclk`, extracted | 12.5 ns and 20 ns | met at every corner | same |
| Hold, slow, typical and fast corners, both modes | 50 ps uncertainty, no negative slack | met: +0.209 ns at slow, +0.107 at typical, +0.049 at fast | same |
| Slew, capacitance, fanout | Liberty's limits | met at every corner | same |
| Clock slew | 150 ps | met: 148.4 ps at typical at `u_sample_buffer.flush_ack_reg` (1% margin) | same |
| Antenna | no net over the ratio | none | same |
| DRC and LVS | no violation | DRC 0, LVS pass, router 0 | same |
| Static IR drop, peak workload | at most 1.6% per rail | 0.51% on VDD and 0.53% on VSS at 135.8 mW | same; runs/drop_routed.png |
| Supply electromigration at 1.25 times peak | half the LEF's DC limit | passes on every layer and via; least margin 4.8% (Metal1 on VDD, a cell-pin segment away from the taps), TopVia1 25.0% | `make check_em` in that run; runs/em_centre_tap.png |
| Clock nets above the last buffer level | double width and spacing | every trunk net carries the rule; 19 clk segments (47.1 um) and 1 dc_clk segment (1.5 um) routed narrower, the router's tapers at Metal2 pins | `make check_clocks` in that run |
| Clock skew and insertion, slow corner | project bars: 5% and 25% of the period | clk 0.299 ns (bar 0.357) and 1.687 ns (bar 1.786); dc_clk 0.267 and 1.186 ns, pclk 0.047 and 0.844 ns | same |
| Clock power, peak workload | none set | 29.0 mW of 135.8 mW in the clock group | power check of that run |
| Global route | no overflow | 0 on every layer | runs/pass_137d454.rst |
| Scan | eight chains, one clock each | 1,368 flops on each of six clk chains, 282 (dc_clk), 729 (pclk), each ending in its own band; all shift in simulation | `make gate_scan` in that run |
| Memory BIST on the final netlist | passes | passes; INJECT fails only SB0 | `make gate_mbist` in that run |
| Four-state reset | no control output unknown | every control output known, `scan_out` included | `make gate_xcheck` in that run |
| Hand-off views | read back against the specification and sign-off | abstract, models and constraints pass: models within 0.027 ns of a timing run under their own port conditions, the views give sign-off's worst slacks within 0.012 ns | `make check_views` in that run |
| Throughput, peak workload | at least 995 bits per 1,000 cycles | 999.9 | bench run `workload`, same sign-off run |
| Bit error rate at 6 dB Eb/N0 | bench bound 1e-2 | model 6.85e-3 (NUM_STATES 2); bench within the bound on RTL and netlists | runs/model_ber.rst; same sign-off run |
| Input level | 300 to 1,000 LSB | bench run `input_level` at both ends passes | runs/model_levels.rst; same sign-off run |
| Size | about 31,000 cells (bar 62,000) | 40,630 synthesized | same sign-off run |
| Starting utilization | 53% | 52.97% | `make check_clocks`, ff167f3 |
| Outline (frozen) | 3:2, long side east-west | 2,052.00 x 1,368.36 um | runs/place_745496f.rst |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; the two survivors are shown unobservable in the specification's test plan | same sign-off run; runs/survivors_25f6cee.rst |
| Coverage | 90% of lines and branches | both met (`coverage` check passes) | same sign-off run |

## Release 1.1

Release 1.1 is the layout, views and notes that `make signoff` builds at commit 7ba70a0
(flow stages of 280d50d); the tag `v1.1` marks the commit that adds this README's
figures and the run records to it. Between the two, the RTL, constraints and flow
scripts are unchanged. `signoff run --release` on the same build (build/signoff/release)
gave `SIGNOFF PASS cyanite_sync: 31 passed; not applicable: frozen, rebuilt, levels`,
record included, under the release bars, which let no item stay open.

One item of the project's own checks is open: 19 clk segments (47.1 um) and 1 dc_clk
segment (1.5 um) of trunk-rule nets are routed under double width, the router's tapers
at Metal2 pins (`check_clocks`, runs/pass_137d454.rst).

What 1.1 contains: the RTL (rtl/), constraints of both modes (constraints/), the GDS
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

**Signed off by `signoff`: SIGNOFF PASS.** A fresh clone with an empty build folder was
built by `make signoff` from synthesis to a routed GDS and its views. It was pulled four
times during the pass, twice for flow changes (each rebuilt the stages from the first
routed ECO round on) and twice for the pending list; the stamps of the other stages
were unchanged, so the build is that of 280d50d's flow. The last call,
`make signoff SIGNOFF_ARGS=--record` at 7ba70a0, found every stage up to date, made the
whole `signoff run` with `--record` and then the project's own checks
(runs/pass_137d454.rst). Its verdict was
`SIGNOFF PASS cyanite_sync: 30 passed; not applicable: frozen, rebuilt, levels, record`,
record being not applicable because that run wrote runs/signoff.csv.
`signoff run --release` on the same build then gave SIGNOFF PASS as well (31 passed,
record included). The `make signoff` target itself ended with `failed: check_clocks`,
since one own check fails.
Of the own checks, gate_scan, gate_xcheck, gate_mbist, check_em, check_floorplan and
check_views pass, and check_clocks fails on 20 narrow trunk segments, its one open item
(below). CI (`.ci/run`) passed on 7ba70a0 with an unset HOME (8 passed, 0 failed); the
later commits add records, pictures, tables and text only.

This pass took the registers that the tree builder left on `dc_clk` and `pclk` trunk
nets onto leaf buffers of their own, added a third routed ECO round that sizes with
`sg13g2_buf_4` and larger, held macro inputs to 0.55 ns at slow in the ECO, and routes
again any trunk-rule net whose Metal2 taper leaves a notch beside its double-width
wire. Against b0c1672, setup at slow went from -0.122 ns on 1 endpoint to +0.158 ns,
the two BIST slew pins and the clock slew miss (172.9 ps) are gone (worst clock pin
148.4 ps), and routing stays clean.

Closed:
- specification, interface, design review (R1 to R22) and integration documents (doc/),
  the bit-true model and its BER and input-level records;
- RTL at full size, NUM_STATES 2, and the self-checking testbench of twelve runs;
  bench, gate simulation, equivalence, RTL match, mutants and coverage pass; three of
  the five mutant survivors of 274e66a now fail a bench check, and the other two are
  shown unobservable at every port;
- constraints of `func` and `shift`, crossings listed by scheme and passing;
- the flow from synthesis to GDS and views, one script per stage with a checkpoint
  each; setup and hold at every corner in both modes; slew, capacitance and fanout;
  clock slew; supply electromigration; memory test paths;
- every check of `signoff`: DRC, LVS, antenna, routing, grid, drop, power, placement,
  macros, structure, crossings, SDC, exceptions, constraints, slack, electrical, clocks;
- the project's own checks, each seen to fail on its bad input (`make gate_bad`,
  `make check_layout_bad`, `make check_floorplan_bad`, `make check_views_bad`,
  `make mbist_faults_bad`, and the ECO's notch finder in `tests/cases/trunk_notch.tcl`).

Open, in signoff/pending with its figure: 19 clk segments (47.1 um) and 1 dc_clk
segment (1.5 um) of trunk-rule nets under double width (`check_clocks`). They are the
detailed router's tapers at Metal2 pins, which the installed OpenROAD cannot switch off
per net (runs/pass_137d454.rst).

Known weaknesses, found by runs or by reading, and not yet answered:
- The nets that a routed ECO round adds carry no extracted parasitics until the next
  extraction, so a round sizes and buffers against paths that look faster than they
  are; estimated parasitics cannot join the extraction in one session (EST-0104). The
  flow takes three rounds for it, and the first two still put `sg13g2_buf_1` fanout
  buffers on long nets that the third sizes up (-1.092, -0.667 and -0.051 ns at the
  flow's extraction). Leaving the small buffers out of every round made sizing use
  delay cells as fanout buffers instead (137d454, -0.598 ns at sign-off); leaving the
  delay cells out of setup repair too reached -0.088 ns in two rounds in a probe that
  was not taken to sign-off (runs/pass_137d454.rst).
- Setup at slow has 0.158 ns of margin at sign-off, where the flow's own final
  extraction read -0.051 ns; the flow's extraction and sign-off's differ by 0.12 to
  0.22 ns on these paths.
- The worst clock pin slew is 148.4 ps against 150 at `u_sample_buffer.flush_ack_reg`:
  its sink buffer also drives the tree builder's dummy load 320 um away.
- The detailed router drops segments of trunk-rule wires when it reads a routed
  database, so each ECO round routes those nets again (215 to 239 nets); their wires
  are then not those of the first detailed route, and its tapers can leave Metal2
  notches, which the round finds and routes again.
- The EM margin of Metal1 on VDD is 4.8%, below the aim of 10%, at a cell-pin segment
  away from the taps.
- The flow times with the kit's standard-cell Liberty, sign-off with the installed
  flow's older copy of it.
- Acquisition with a 2% nominal-rate error has a rare tail: 2 of 1,200 model runs at
  two states locked after more than 1,500 bits (runs/model_ber.rst).
- The input level range was run in the model at 6 dB Eb/N0 only, without a carrier
  frequency offset (runs/model_levels.rst).
- The flow takes the wire RC rules of its placement model, the extraction rules and the
  GDS layer map of the kit's platform files from `$FLOW_HOME` at run time.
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
| constraints/ | SDC of the functional and scan-shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, their settings and make targets |
| scripts/ | the project's own checks, GDS streaming and the layout and congestion pictures |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface and design review |
| runs/ | run table and records of the runs that decided something |
| tests/cases/ | inputs written for the project's own checks, bad inputs included |

## Tools

The flow needs the tools of the machine as installed: `signoff` (the sign-off command,
which judges every check), Yosys with its built-in slang front end, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy,
GNU make, the IHP SG13G2 kit under `$PDK_ROOT` and the kit's platform files of the
installed flow scripts under `$FLOW_HOME` (wire RC, extraction rules, GDS layer map).

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of `signoff` (lock, design, bench, mutants, coverage), the
flow through global placement, `signoff run --early` on that database and the floorplan
check, and ends with a line `N passed, N failed`. Other targets:

| Target | Result |
|---|---|
| `make test` | lock, design and bench checks of `signoff` |
| `make synth` ... `make route`, `make eco`, `make eco2`, `make eco3`, `make final`, `make gds` | flow stages, each leaving a checkpoint under build/flow/; `eco2` and `eco3` are the second and third routed ECO rounds |
| `make views` | hand-off views of the final database under build/flow/views/ (doc/integration.rst) |
| `make check_views`, `make check_views_bad` | the views read back against the specification and the sign-off run, and the same check on bad views |
| `make pin_table` | the pin and tap current tables of doc/integration.rst, from the final database and the sign-off run |
| `make mbist_faults`, `make mbist_faults_bad` | the memory test with a fault at the last read of each macro, on the RTL |
| `make wire_rc_fit`, `make wire_rc_correlate` | the wire model fitted to a routed database's extraction, and its correlation |
| `make signoff` | the flow to GDS and the views, the whole `signoff run`, then the project's own checks; `SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv |
| `make gate`, `make check_em`, `make check_clocks`, `make check_floorplan` | the project's own checks, one at a time |
| `make gate_bad`, `make check_layout_bad` | the same checks on their bad inputs, which must fail |
| `make check_floorplan` | floorplan and scan targets on the placed database |
| `make model` | the reference model's BER run |
| `bash scripts/sizing.sh` | synthesis at NUM_STATES 2, 4 and 8 |

A stage reruns when the content of its scripts, constraints or settings changes
(flow/inputs.sh), not their dates, and only then do the later stages rerun.
