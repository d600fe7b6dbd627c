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

The current figures come from `make signoff` in a fresh clone at 274e66a
(runs/pass_274e66a.rst): the flow to GDS with two rounds of routed repair and the mend
stage, the whole `signoff run` in both modes at the slow, typical and fast corners with
extracted parasitics, and the project's own checks on it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, extracted, both modes | 7.142 ns, no negative slack | func: WNS -0.318 ns on 1 endpoint (`mbist_fail[0]_reg/D`); shift: +14.328 ns | whole `signoff run`, 274e66a, runs/pass_274e66a.rst |
| `dc_clk` and `pclk`, extracted | 12.5 ns and 20 ns | met at every corner | same |
| Hold, slow, typical and fast corners, both modes | 50 ps uncertainty, no negative slack | met; worst +0.017 ns at fast, in both modes | same |
| Slew, capacitance, fanout | Liberty's limits | 26 slew and 4 capacitance pins over at slow, 10 and 3 at typical, 6 and 1 at fast | same |
| Clock slew | 150 ps | 295 ps at one register clock pin at typical (`sb_bist_rd_data[34]_reg/CLK`) | same |
| Antenna | no net over the ratio | none | same |
| DRC and LVS | no violation | DRC 0, LVS pass, router 0 | same |
| Static IR drop, peak workload | at most 1.6% per rail | 0.656% (7.87 mV) on VDD and 0.641% on VSS at 146.1 mW | same; runs/drop_routed.png |
| Supply electromigration at 1.25 times peak | half the LEF's DC limit | Metal1 rails beside the taps at 1.073 mA/um (VSS) and 0.964 (VDD) against 0.5 (margin -114%); other layers pass, least margin 12.8% (TopVia1) | `make check_em` in that run |
| Clock nets above the last buffer level | double width and spacing | rule on all 498 trunk nets; 21 segments (39.0 um) routed narrower | `make check_clocks` in that run |
| Clock skew and insertion, slow corner | project bars: 5% and 25% of the period | clk 0.409 ns and 2.332 ns, over both bars; dc_clk 0.120 and 1.030 ns, pclk 0.039 and 0.823 ns | same |
| Global route | no overflow | 0 on every layer | runs/pass_274e66a.rst, 274e66a |
| Scan | eight chains, one clock each | 1,359 to 1,363 (clk), 282 (dc_clk), 729 (pclk), all shift in simulation | `make gate_scan` in that run |
| Memory BIST on the final netlist | passes | passes; INJECT fails only SB0 | `make gate_mbist` in that run |
| Four-state reset | no control output unknown | every control output known, `scan_out` included | `make gate_xcheck` in that run |
| Throughput, peak workload | at least 995 bits per 1,000 cycles | 999.9 | bench run `workload`, same sign-off run |
| Bit error rate at 6 dB Eb/N0 | bench bound 1e-2 | model 6.85e-3 (NUM_STATES 2); bench 6.76e-3 on RTL and netlists | runs/model_ber.rst; same sign-off run |
| Size | about 31,000 cells (bar 62,000) | 40,623 synthesized, 39,260 logic cells | same sign-off run |
| Starting utilization | 53% | 52.90% | `make check_clocks`, 274e66a |
| Outline (frozen) | 3:2, long side east-west | 2,052.00 x 1,368.36 um | runs/place_745496f.rst |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | same sign-off run |
| Coverage | 90% of lines and branches | 99.38% and 97.69% | same sign-off run |

## Status

The design is not signed off. `make signoff` has rebuilt it in a fresh clone at 274e66a
from synthesis to a routed GDS and made the whole `signoff run` on it in both modes at
the slow, typical and fast corners with extracted parasitics, then the project's own
checks (runs/pass_274e66a.rst). Its verdict was SIGNOFF FAIL: besides the open items below, two pending rows had gone
stale (fast-corner hold and antenna, now met) and the recorded setup figure had moved.
With signoff/pending brought to those results (499f374, no change to the layout), a
second whole run with `--record` on the same GDS gave the same figures and SIGNOFF OPEN:
27 checks pass, and slack, clocks and electrical fail only on pending items. Its
figures are in runs/signoff.csv.

RTL freeze is declared: the RTL is that of commit 7040774, and the outline is fixed at
2,052.00 x 1,368.36 um from a starting utilization of 52.90%. Later RTL changes need a
reason from a report, a review or a failing test.

Closed:
- specification, interface, design review and integration documents (doc/), the review
  table R1 to R17 with its covering runs, the bit-true model and its BER records;
- RTL at full size, NUM_STATES 2, and the self-checking testbench of twelve runs;
  bench, gate simulation, equivalence, RTL match, mutants and coverage pass;
- constraints of `func` and `shift`, crossings listed by scheme and passing;
- the flow from synthesis to GDS, one script per stage with a checkpoint each: scan
  stitched by location with every chain ending on a register whose whole input cone has
  a reset, clock trees within the fanout limit with the double rule on trunk nets,
  global route without overflow, detailed route without violations, fill before
  detailed routing, two rounds of routed repair on per-corner extracted parasitics, a
  mend stage for nets left without wires, and the hand-off views (LEF abstract, Liberty
  model per corner, netlist, SDC, SPEF);
- hold at every corner in both modes, antenna, DRC, LVS, routing, grid, drop, power,
  placement, macros, structure, crossings, SDC, exceptions and constraints checks of
  `signoff`;
- the project's own checks, each seen to fail on its bad input (`make gate_bad`,
  `make check_layout_bad`), and `make signoff`, which runs the flow, the command and
  those checks.

Open, each in signoff/pending with its figure:
- setup at the slow corner on one path into `mbist_fail[0]_reg` (-0.318 ns), where an
  `a221oi_1` drives 155 fF at a 3.0 ns slew, and 26 slew and 4 capacitance pins over at
  the slow corner, with macro BIST address pins over the slew limit at the typical and
  fast corners; these are nets that the last routing of the repair and the mend stage
  lengthened, for a third repair round;
- one register clock pin at 295 ps of slew at the typical corner, a register that the
  tree builder hung 550 um from a level-7 trunk buffer;
- electromigration of the Metal1 rails beside the taps, at twice the derated limit
  (`check_em`);
- clk skew and insertion over the project's bars, and 21 trunk segments routed under
  double width (`check_clocks`).

The design is flat, so the flat timing of the `signoff run` is the sign-off timing
itself.

Known weaknesses, found by runs or by reading, and not yet answered:
- The routed repair's incremental global route routes nothing once the database has
  been read back: touched nets are routed again along their old guides, and new nets
  get guides only where antenna repair routes globally. The mend stage gives the rest
  guides by a whole global route and routes them, and with them the port, macro and
  trunk-rule nets, whose read-back wires the detailed router breaks. Every such
  reroute moves the extracted figures again, which is what leaves the setup and slew
  misses above.
  A probe on the mend stage's database that replaced the round's incremental global
  route by a whole global route stopped the detailed router (DRT-0206, connectivity
  break on 7 nets); it is not in the flow.
- Three clk chains end on registers taken from chain 2, 1.3 to 1.6 mm from their walks'
  ends, because few registers outside the register file have a closed reset cone.
- Two mutant survivors of the draw change nothing at the ports and stay survivors: a
  survivor RAM read enable stuck on, and extra traceback reads after a trace. The
  specification's test plan gives the reason for each.
- Acquisition with a 2% nominal-rate error has a rare tail: 2 of 1,200 model runs at
  two states locked after more than 1,500 bits (runs/model_ber.rst).
- The input level range (300 to 1,000 LSB) was run in the model at 6 dB Eb/N0 only,
  without a carrier frequency offset (runs/model_levels.rst).
- The flow takes the wire RC, extraction rules and GDS layer map of the kit's platform
  files from `$FLOW_HOME` at run time.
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
