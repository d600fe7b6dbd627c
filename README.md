# cyanite-sync

cyanite-sync is the symbol synchronizer and reduced-state trellis detector of an
eight-channel SOQPSK-TG telemetry receiver, implemented as one flat block
(`cyanite_sync`) in IHP SG13G2. One datapath serves the eight channels in turn, one bit
per cycle of the 140 MHz core clock, so each channel runs at up to 17.5 Mb/s. Samples
arrive over AXI4-Stream at two complex samples per bit on the downconverter clock,
decided bits leave over AXI4-Stream in 32-bit words, and an APB register file sets the
loop gains, rates and lock levels. The block holds four two-port 256x32 sample-buffer
SRAMs and eight single-port 256x16 survivor SRAMs.

Release 1.3 is a new implementation of the release 1.2 function that takes less power
at the peak workload, carries spare cells for later metal-only ECOs and replaces 1.2 at
the chip pin for pin. Releases 1.1 and 1.2 are signed off and can be rebuilt from the
commits that built them (section Releases).

![Release 1.3 layout, cells coloured by unit, the 56 spare-cell groups marked](runs/layout_1p3.png)

## Releases

Each release is named by the commit whose `make signoff` built it and signed it off.
The tag marks the commit that adds the README's figures and the run records to it.

| Release | Built and signed off at | Tag | Content | Verdict |
|---|---|---|---|---|
| 1.0 | b0c1672 | `v1.0` | first full layout | not signed off (runs/pass_b0c1672.rst) |
| 1.1 | 7ba70a0 (flow stages of 280d50d) | `v1.1` | the block | SIGNOFF PASS, release bars included |
| 1.2 | 8efb829 | `v1.2` | POLARITY register, a functional ECO on the 1.1 layout | SIGNOFF PASS, release bars included |
| 1.3 | @@COMMIT@@ | `v1.3` | new implementation of the 1.2 function for power, with spare cells | @@VERDICT@@ |

To rebuild 1.1 or 1.2, clone the repository, check out 7ba70a0 or 8efb829, point
build/ at an empty folder and run `make signoff`. At 8efb829 that builds 1.1 first and
then the polarity ECO of 1.2 on its third routed repair round, and signs off both. The
sources of 1.2 are those of 7ba70a0 with eco/polarity_rtl.patch and
eco/polarity_bench.patch of that commit applied. An old commit's `lock` check compares
the project with the lock of its own time, which held no bench; the lock of 1.3 holds
the 1.2 bench, so an old commit is judged against the lock that it was signed off with.

## Targets and results

The table below holds the specification's targets against the figures measured so
far. Each figure names the run record under runs/ and the commit whose sources made it.
The design is flat, so the flat timing of the whole `signoff run` is the sign-off timing
itself; no partition timing has to be added to it.

The table holds release 1.1's figures; release 1.2 changes them as its section below
shows. They come from `make signoff SIGNOFF_ARGS=--record` in a fresh clone at
7ba70a0, whose flow stages are those of 280d50d (runs/pass_137d454.rst), and the same
layout was rebuilt and signed off again with identical figures at 8efb829
(runs/pass_polarity.rst): the flow to GDS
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

## Release 1.2

Release 1.2 is the layout, views and notes that `make signoff` builds at commit 8efb829
from the release 1.1 database; the tag `v1.2` marks the commit that adds this README's
figures and the run records to it. It adds the POLARITY register (0x01C, INVERT in bits
[7:0], reset 0): bit c inverts every data bit of channel c's output words, applied as a
word is written into the output FIFO, without a restart and without touching
`m_axis_tid` or `m_axis_tuser` (doc/specification.rst, section Data polarity; doc/interface.rst).
POLARITY crosses to the core in the STARVE_LIMIT transfer, below CTRL in the bridge
order, and is reloaded with the other core registers after either reset.

The change is an ECO, not a new run of the flow. The RTL, model and bench changes are
patches (eco/polarity_rtl.patch, eco/polarity_bench.patch) that make applies to a copy
of the sources under build/polarity/src/, and the release 1.1 sources, constraints and
flow scripts are unchanged. flow/polarity.tcl edits the database of the third routed
repair round: it adds 16 scan flip-flops and the decode, read-back, bridge index, select
and 32 XNORs, rewires the nets that they cut, places the new cells in free sites with
every start cell locked, sizes only new cells, and routes again only nets whose pins
changed (specification, section Polarity ECO). The ECO has its own sign-off
configuration (signoff/cyanite_sync_polarity.toml, with its locked limits and its own
design file eco/design.json), whose `equiv` check compares the ECO layout with the
patched RTL's synthesis and whose `frozen` check compares it with the 1.1 final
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

Release 1.1 is still built: `make all` builds its database, GDS and views under
build/flow/ as at 7ba70a0, and `make signoff` signs it off before the ECO (below). The
ECO's views lie under build/polarity/ with the same names (`make polarity_views`), and
doc/integration.rst is brought to 1.2.

One item of the project's own checks stays open on the 1.2 layout, as on 1.1:
19 clk segments (43.2 um) and 1 dc_clk segment (1.5 um) of trunk-rule nets under double
width (`check_clocks`, signoff/pending).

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

**Both releases signed off by `signoff`: SIGNOFF PASS.** On a new machine, a fresh
checkout with an empty build folder built release 1.1 with `make all` at e15b337, and
`make` then built the ECO stages of release 1.2 from its third routed repair round
(runs/pass_polarity.rst). The last call, `make signoff SIGNOFF_ARGS=--record` at
8efb829, found every stage up to date and made the whole `signoff run` of both
configurations, each followed by the project's own checks on its layout:
`SIGNOFF PASS cyanite_sync: 30 passed; not applicable: frozen, rebuilt, levels, record`
and `SIGNOFF PASS cyanite_sync_polarity: 31 passed; not applicable: rebuilt, levels,
record`, record being not applicable because the call wrote runs/signoff.csv.
`signoff run --release` on the ECO configuration then gave `SIGNOFF PASS cyanite_sync_polarity: 32 passed; not applicable: rebuilt, levels`. The target
itself ended with `failed: check_clocks check_views polarity`: check_clocks fails on both
layouts on its one open item (below), and check_views failed its abstract on 1.1
because the tap sources had moved into the shared configuration part, which the view
check did not follow; 30052a6 mends that, and `make check_views` on the same build then
passed, as it did in the call's ECO part, which ran after the mend. Of the own checks,
gate_scan, gate_xcheck, gate_mbist, check_em, check_floorplan and check_views pass on
both layouts. CI (`.ci/run`) passed on bbd7c70 in a fresh clone with HOME unset (9 passed, 0 failed); the later commit adds text to the records and this README only.

This session made release 1.2: the POLARITY register in the specification, interface
and design review (R23 to R27), the RTL, model and bench patches, the ECO stage, its
trial and targets, its sign-off configuration with two planted faults, and the
sign-off of both releases. The trial and the first sign-off of the ECO found four
faults of the stage, each mended before the last call: an extraction in the stage's own
session stopped the router, the select at drive 1 lost 0.15 ns on wires that the
placement estimate missed, a gated clock net rebuilt by the router at its old length
was left open, and new gates joined APB input ports ahead of their buffers
(runs/trial_polarity.rst, runs/pass_polarity.rst).

Closed:
- specification, interface, design review (R1 to R27) and integration documents (doc/),
  the bit-true model and its BER and input-level records;
- release 1.2: POLARITY as a functional ECO on the 1.1 layout, its patches, stage,
  trial, targets and sign-off configuration, met on every target; bench cases for
  POLARITY's reset value and read-back, inverted and plain channels at full rate, a
  change behind a full FIFO with the exact first and last word of each polarity, a write
  with CTRL, each reset alone and an access in the first cycle after each; mutants
  (29 of 30, 19 of 20) and coverage of the patched RTL;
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

Open, in signoff/pending with its figure: 19 clk segments (47.1 um on 1.1, 43.2 um on
1.2) and 1 dc_clk segment (1.5 um) of trunk-rule nets under double width
(`check_clocks`, a row for each layout). They are the detailed router's tapers at Metal2
pins, which the installed OpenROAD cannot switch off per net (runs/pass_137d454.rst).
No limit of the locked files was found to misstate the requirements.

Known weaknesses, found by runs or by reading, and not yet answered:
- The bench cannot tell at the ports whether POLARITY crosses ahead of a CTRL written
  with it, since a channel's first word comes about 5.5 us after its restart, longer
  than any transfer; the same holds for the core copy's clear by a core reset, which
  the reload always overwrites before CTRL. A mutant that resets the core copy to ones
  is therefore unobservable.
- The specification's bounds on old-polarity words (20 alone, 26 with every lower
  register waiting) are far from tight: the bench saw 0 to 3 in traffic, and the case of
  all 34 lower registers waiting cannot be reached through APB, since a transfer (about
  3 pclk cycles) nearly keeps up with back-to-back writes.
- With `--seed 2`, the mutants check draws survivors in the existing logic (the patched
  bench catches 21 of 30, the 1.1 bench 20 of 30); none lies in the new logic. The
  default draw passes.
- The ECO stage sizes new cells on placement estimates, which missed the select's long
  wires in the trial; the select muxes are therefore held at drive 2. The FIFO's write
  data reads -0.041 ns at slow on the flow's own extraction, below the 0.219 ns it had
  in 1.1, while sign-off's worst path stays elsewhere at +0.158 ns.
- The ECO's detailed router rebuilds wires it was not asked to touch (562 nets differ,
  of 234 with changed pins), and mends 227 trunk nets whose segments it dropped.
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
| flow/ | Yosys and OpenROAD scripts, one per stage, their settings and make targets, and the pins-and-outline DEF of the 1.2 layout (generated by scripts/pins_def.py) |
| scripts/ | the project's own checks, GDS streaming and the layout and congestion pictures |
| signoff/ | sign-off configuration of the block, its shared part, the locked limits (those of the release 1.2 ECO included, which the lock still compares) and the list of open items |
| doc/ | specification, interface and design review |
| runs/ | run table and records of the runs that decided something |
| tests/cases/ | inputs written for the project's own checks, bad inputs included |
| tests/faults/ | faults planted by sign-off's `faults` check |

## Tools

The flow needs the tools of the machine as installed: `signoff` (the sign-off command,
which judges every check), Yosys with its built-in slang front end, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy,
GNU make, the IHP SG13G2 kit under `$PDK_ROOT` and the kit's platform files of the
installed flow scripts under `$FLOW_HOME` (wire RC, extraction rules, GDS layer map).

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of `signoff` (lock, design, bench, mutants, coverage),
the memory test faults, the flow through global placement, `signoff run --early` on
that database, the floorplan check (every pin against the 1.2 outline DEF) and the
spare-cell check on it, each check's bad input, and ends with a line
`N passed, N failed`. Other targets:

| Target | Result |
|---|---|
| `make test` | lock, design and bench checks of `signoff` |
| `make synth` ... `make route`, `make eco`, `make eco2`, `make eco3`, `make final`, `make gds` | flow stages, each leaving a checkpoint under build/flow/; `spares` places the spare cells between `grid` and `global_place`; `eco2` and `eco3` are the second and third routed ECO rounds |
| `make views` | hand-off views of the final database under build/flow/views/ (doc/integration.rst) |
| `make check_views`, `make check_views_bad` | the views read back against the specification and the sign-off run, and the same check on bad views |
| `make pin_table` | the pin and tap current tables of doc/integration.rst, from the final database and the sign-off run |
| `make mbist_faults`, `make mbist_faults_bad` | the memory test with a fault at the last read of each macro, on the RTL |
| `make wire_rc_fit`, `make wire_rc_correlate` | the wire model fitted to a routed database's extraction, and its correlation |
| `make signoff` | the flow to GDS and views at 8 threads, then the whole `signoff run` and the project's own checks; `SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv |
| `make gate`, `make check_em`, `make check_clocks`, `make check_floorplan`, `make check_spares`, `make check_correlation` | the project's own checks, one at a time |
| `make gate_bad`, `make check_layout_bad`, `make check_spares_bad`, `make check_correlation_bad`, `make power_breakdown_bad` | the same checks on their bad inputs, which must fail |
| `make power_breakdown` | sign-off's power by group, unit and cell kind (the specification's power tables) |
| `make pins_def` | the pins-and-outline DEF from the 1.2 layout, when that layout is in build/polarity/ |
| `make check_floorplan` | floorplan and scan targets on the placed database |
| `make model` | the reference model's BER run |
| `bash scripts/sizing.sh` | synthesis at NUM_STATES 2, 4 and 8 |

A stage reruns when the content of its scripts, constraints or settings changes
(flow/inputs.sh), not their dates, and only then do the later stages rerun.
