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

The current figures come from `make signoff` in a fresh clone at ff167f3
(runs/pass_ff167f3.rst): the flow to GDS with the repair at global route and one
routed ECO, the views, the whole `signoff run` in both modes at the slow, typical and
fast corners with extracted parasitics, and the project's own checks on it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 7.142 ns, no negative slack | func: WNS -0.425 ns on 12 endpoints (`u_ted.best_reg` to the S11 error registers); shift: +14.246 ns | whole `signoff run`, ff167f3, runs/pass_ff167f3.rst |
| `dc_clk` and `pclk`, extracted | 12.5 ns and 20 ns | met at every corner | same |
| Hold, slow, typical and fast corners, both modes | 50 ps uncertainty, no negative slack | -0.007 ns on 2 endpoints at fast in both modes (`head_increment[5]` to `position_step[5]`); met at slow (+0.186) and typical (+0.098) | same |
| Slew, capacitance, fanout | Liberty's limits | 1 slew pin (SB0 `A_ADDR[6]`, 0.806 ns against 0.595 at slow) and 1 capacitance pin (TB4 `A_DOUT[9]`, 64.4 fF against 64) | same |
| Clock slew | 150 ps | met at every corner | same |
| Antenna | no net over the ratio | none | same |
| DRC and LVS | no violation | DRC 0, LVS pass, router 0 | same |
| Static IR drop, peak workload | at most 1.6% per rail | 0.51% on VDD and 0.53% on VSS at 134.8 mW | same; runs/drop_routed.png |
| Supply electromigration at 1.25 times peak | half the LEF's DC limit | passes on every layer and via; least margin 7.3% (Metal1), TopVia1 25.3% | `make check_em` in that run; runs/em_centre_tap.png |
| Clock nets above the last buffer level | double width and spacing | 68 clk trunk nets (clock gate outputs) without the rule; 13 segments (20.4 um) routed narrower | `make check_clocks` in that run |
| Clock skew and insertion, slow corner | project bars: 5% and 25% of the period | clk 0.402 ns (bar 0.357) and 1.761 ns (bar 1.786); dc_clk 0.274 and 1.056 ns, pclk 0.174 and 0.866 ns | same |
| Clock power, peak workload | none set | 27.8 mW of 134.8 mW in the clock group | power check of that run |
| Global route | no overflow | 0 on every layer | runs/pass_ff167f3.rst |
| Scan | eight chains, one clock each | 1,368 (clk), 282 (dc_clk), 729 (pclk), each ending in its own band; all shift in simulation | `make gate_scan` in that run |
| Memory BIST on the final netlist | passes | passes; INJECT fails only SB0 | `make gate_mbist` in that run |
| Four-state reset | no control output unknown | every control output known, `scan_out` included | `make gate_xcheck` in that run |
| Hand-off views | read back against the specification and sign-off | abstract and constraints pass (views give sign-off WNS within 0.01 ns); the slow models' setup of 7 clk inputs lies up to 0.168 ns below sign-off's, against a 0.15 ns tolerance | `make check_views` in that run |
| Throughput, peak workload | at least 995 bits per 1,000 cycles | 999.9 | bench run `workload`, same sign-off run |
| Bit error rate at 6 dB Eb/N0 | bench bound 1e-2 | model 6.85e-3 (NUM_STATES 2); bench within the bound on RTL and netlists | runs/model_ber.rst; same sign-off run |
| Input level | 300 to 1,000 LSB | bench run `input_level` at both ends passes | runs/model_levels.rst; same sign-off run |
| Size | about 31,000 cells (bar 62,000) | 40,630 synthesized | same sign-off run |
| Starting utilization | 53% | 52.97% | `make check_clocks`, ff167f3 |
| Outline (frozen) | 3:2, long side east-west | 2,052.00 x 1,368.36 um | runs/place_745496f.rst |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; the two survivors are shown unobservable in the specification's test plan | same sign-off run; runs/survivors_25f6cee.rst |
| Coverage | 90% of lines and branches | both met (`coverage` check passes; 10 points uncovered, listed in its uncovered.txt) | same sign-off run |

## Status

The design is not signed off. `make signoff` has rebuilt it in a fresh clone at ff167f3
from synthesis to a routed GDS and its views, made the whole `signoff run` on it and
then the project's own checks (runs/pass_ff167f3.rst). Its verdict was SIGNOFF FAIL: 27 checks
passed, DRC and LVS among them, and slack (the new hold misses), clocks (a pending
row that nothing fails under any more) and record (cell area and power, both lower
than recorded) failed, besides the open electrical items. signoff/pending has since
been brought to these results (38bccab, no change to the layout). A second whole run with
`--record` on the same GDS gave the same figures and SIGNOFF OPEN: 28 checks pass,
and slack and electrical fail only on pending items. Its figures are in
runs/signoff.csv. The floorplan and view checks of `make signoff` were stopped before
they gave a result and were run by hand on the same final database and views
(runs/pass_ff167f3.rst). CI (`.ci/run`) passed on e8e0771.

This pass took together every change that restarts an early stage: the memory test's
compare registered beside each macro and its bus registered per macro pair (an RTL
change after freeze, from the sign-off report of 274e66a), the `clk` pin below the
middle of its sinks and a tree built by script from the sinks up, tap windows in the
grid, scan chains that end in their own band behind a `test_mode` gate, a wire model
fitted to the extraction of 274e66a, repair at global route with margins, and one
routed ECO in place of the two repair rounds and the mend stage.

Closed:
- specification, interface, design review (R1 to R22) and integration documents (doc/),
  the bit-true model and its BER and input-level records;
- RTL at full size, NUM_STATES 2, and the self-checking testbench of twelve runs;
  bench, gate simulation, equivalence, RTL match, mutants and coverage pass; three of
  the five mutant survivors of 274e66a now fail a bench check, and the other two are
  shown unobservable at every port;
- constraints of `func` and `shift`, crossings listed by scheme and passing;
- the flow from synthesis to GDS and views, one script per stage with a checkpoint
  each; supply electromigration (`check_em` passes, 301 segments over before); clock
  slew, insertion at both corners and skew at fast; memory test paths (the -0.318 ns
  miss of 274e66a); the sample-buffer BIST slews;
- DRC, LVS, antenna, routing, grid, drop, power, placement, macros, structure,
  crossings, SDC, exceptions and constraints checks of `signoff`;
- the project's own checks, each seen to fail on its bad input (`make gate_bad`,
  `make check_layout_bad`, `make check_floorplan_bad`, `make check_views_bad`,
  `make mbist_faults_bad`).

Open, each in signoff/pending with its figure:
- setup at the slow corner, -0.425 ns on 12 endpoints from `u_ted.best_reg` into the
  S11 error registers; the global route estimate was -0.726 ns after its repair, and
  the routed ECO repairs setup by sizing only;
- hold at the fast corner, -0.007 ns on 2 endpoints in both modes, new after the
  routed ECO;
- one slew and one capacitance pin at macro pins (SB0 `A_ADDR[6]`, TB4 `A_DOUT[9]`);
- clk skew at slow, 0.402 ns against 0.357; 68 clk trunk nets without the double-width
  rule, and 13 segments routed under double width (`check_clocks`);
- the slow timing models' setup of 7 clk inputs, up to 0.168 ns below sign-off's
  against the view check's tolerance of 0.15 ns (`check_views`).

Not done: release 1.0. The block is not closed, so no release run was made and no
tag was set.

Known weaknesses, found by runs or by reading, and not yet answered:
- Repair at global route leaves chains of `rebuffer` cells (four in a row, 0.45 ns, on
  the worst path), because `remove_buffers` on a globally routed database crashes the
  global router (runs/closure_flow_274e66a.rst).
- The routed ECO takes the wires off the trunk-rule clock nets and routes them again
  after its hold repair; the global route then dropped the rule on 8 clock nets to
  relieve congestion (GRT-0273). That is the likely cause of the new hold misses, not
  traced path by path. A second round of the same ECO, run as a probe, met hold but
  lost 0.3 ns of setup, since it routes every port, macro and trunk-rule net again
  (runs/probe_eco2_ff167f3.rst).
- The flow times with the kit's standard-cell Liberty, sign-off with the installed
  flow's older copy of it; on 274e66a the flow read setup 0.1 ns worse than sign-off.
- Metal1 meets the electromigration limit with 7.3% margin, below the aim of 10%, on
  short cell-pin pieces away from the taps.
- Acquisition with a 2% nominal-rate error has a rare tail: 2 of 1,200 model runs at
  two states locked after more than 1,500 bits (runs/model_ber.rst).
- The input level range was run in the model at 6 dB Eb/N0 only, without a carrier
  frequency offset (runs/model_levels.rst).
- The flow takes the wire RC rules of its placement model, the extraction rules and the
  GDS layer map of the kit's platform files from `$FLOW_HOME` at run time.
- The stage stamps hold the build folder's path as given (FLOW_DIR), so a target called
  on the same build under another spelling of that path, or from another checkout,
  finds every stage out of date and rebuilds the flow; `make pin_table` and the view
  and floorplan checks depend on the final database and do so too.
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
| `make synth` ... `make route`, `make eco`, `make final`, `make gds` | flow stages, each leaving a checkpoint under build/flow/ |
| `make views` | hand-off views of the final database under build/flow/views/ (doc/integration.rst) |
| `make check_views`, `make check_views_bad` | the views read back against the specification and the sign-off run, and the same check on bad views |
| `make pin_table` | the pin and tap current tables of doc/integration.rst, from the final database and the sign-off run |
| `make mbist_faults`, `make mbist_faults_bad` | the memory test with a fault at the last read of each macro, on the RTL |
| `make wire_rc_fit`, `make wire_rc_correlate` | the wire model fitted to a routed database's extraction, and its correlation |
| `make signoff` | the flow to GDS and the views, the whole `signoff run`, then the project's own checks |
| `make gate`, `make check_em`, `make check_clocks`, `make check_floorplan` | the project's own checks, one at a time |
| `make gate_bad`, `make check_layout_bad` | the same checks on their bad inputs, which must fail |
| `make check_floorplan` | floorplan and scan targets on the placed database |
| `make model` | the reference model's BER run |
| `bash scripts/sizing.sh` | synthesis at NUM_STATES 2, 4 and 8 |

A stage reruns when the content of its scripts, constraints or settings changes
(flow/inputs.sh), not their dates, and only then do the later stages rerun.
