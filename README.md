# cyanite-sync

cyanite-sync is the symbol synchronizer and reduced-state trellis detector of an
eight-channel SOQPSK-TG telemetry receiver, implemented as one flat block
(`cyanite_sync`) in IHP SG13G2. One datapath serves the eight channels in turn, one bit
per cycle of the 140 MHz core clock, so each channel runs at up to 17.5 Mb/s. Samples
arrive over AXI4-Stream at two complex samples per bit on the downconverter clock,
decided bits leave over AXI4-Stream in 32-bit words, and an APB register file sets the
loop gains, rates and lock levels. The block holds four two-port 256x32 sample-buffer
SRAMs and eight single-port 256x16 survivor SRAMs.

![Placed layout, cells coloured by unit](runs/layout_placed.png)

## Targets and results

The table below holds the specification's targets against the figures measured so
far. Each figure names the run record under runs/ and the commit whose sources made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, placed | 7.142 ns; WNS at placement at least -0.357 ns (5% of the period) | WNS -0.100 ns, TNS -0.301 ns, 4 endpoints | runs/place_745496f.rst, 745496f |
| `dc_clk` and `pclk`, placed | 12.5 ns and 20 ns | WNS +0.842 ns and +1.053 ns | runs/place_745496f.rst, 745496f |
| Hold, fast corner, placed (ideal clocks) | 50 ps uncertainty, no negative slack | +0.024 ns | runs/place_745496f.rst, 745496f |
| Throughput, peak workload | at least 995 bits per 1,000 cycles | 999.9 | bench run `workload`, bf8b723 |
| Bit error rate at 6 dB Eb/N0 | bench bound 1e-2 | model 6.85e-3 (NUM_STATES 2); bench 6.8e-3 | runs/model_ber.rst, d8cd3b8; bench `workload`, bf8b723 |
| Size | about 31,000 cells (bar 62,000) | 39,035 cells at the sizing synthesis, 40,635 at 745496f (NUM_STATES 2) | runs/sizing.rst, runs/place_745496f.rst |
| Starting utilization | 53% | 52.90% | runs/place_745496f.rst, 745496f |
| Outline | 3:2, long side east-west | 2052.00 x 1368.36 um (not frozen) | runs/place_745496f.rst, 745496f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, bf8b723 |
| Coverage | 90% of lines and branches | 99.0% and 97.3% | `signoff --only coverage`, bf8b723 |
| Static IR drop | at most 1.6% at the workload's power | not run | |
| Supply electromigration | half the LEF's DC limit at 1.25 times peak | not run | |
| Clock nets above the last buffer level | double width and spacing | not built (no clock tree yet) | |
| DRC and LVS | no violation | not run (no routed layout yet) | |

## Status

The design is not signed off. It has been built from RTL to a placed database; the
clock tree, routing, GDS and the whole `signoff run` have not been run yet.

Closed:
- specification, interface and design review documents (doc/), with the review table
  R1 to R17 and the covering runs;
- bit-true reference model with its BER and acquisition records;
- RTL of every unit at full size, NUM_STATES set to 2 from the first synthesis
  (39,035 cells at two states, 43,595 at four, 52,973 at eight);
- self-checking testbench of twelve runs, all passing, including a run that checks every
  output word against the model; `signoff run --only lock,design,bench,mutants` passes,
  and coverage passes too;
- constraints for `func` and `shift`, the flow through detailed placement, and the
  floorplan and scan check, which CI runs.

- core clock at placement within 5% of the period: WNS -0.100 ns against the -0.357 ns
  bar (runs/place_745496f.rst).

Open:
- four endpoints of the detector's timing error products still miss by up to 0.100 ns
  at placement, before the clock tree;
- clock tree, routing, GDS, drop, electromigration, DRC and LVS: not run;
- the outline is not frozen yet, since the RTL is not frozen;
- RTL freeze, the tree, routing and the whole sign-off run are the next pass.

The design is flat, so its flat timing is the sign-off timing itself.

Known weaknesses, found by runs or by reading, and not yet answered:
- Mutant survivors at 745496f: two datapath faults below the rounding point (a carry bit
  in the matched filters' tree, a partial-sum bit in a rotator), which the `vectors`
  run's 1,600 bits a channel do not reach; a survivor RAM read enable that is stuck on
  while idle; one or two extra traceback reads after a trace; a status word that arrives
  a few cycles early. The bars pass (27 of 30, 18 of 20); each still wants a better test.
- Acquisition with a 2% nominal-rate error has a rare tail: 2 of 1,200 model runs at two
  states locked after more than 1,500 bits (runs/model_ber.rst).
- The lock thresholds and the phase loop gain scale with the input level; only the
  nominal level was run. The timing lock flag is a weak indicator at low Eb/N0.
- Hold repair at placement is provisional until the clock tree exists.
- The flow takes the wire RC of the kit's flow scripts from `$FLOW_HOME` at run time.
- Metal5 over the logic is 1.2 um every 22.68 um, narrower than the specification's
  first estimate; drop and electromigration have not been checked.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-true Python reference model, BER and acquisition scripts, coefficient generator |
| constraints/ | SDC of the functional and scan-shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks (floorplan and scan targets, sizing) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface and design review |
| runs/ | run table and records of the runs that decided something |
| tests/cases/ | inputs written for the project's own checks |

## Tools

The flow needs the tools of the machine as installed: `signoff` (the sign-off command,
which judges every check), Yosys with its built-in slang front end, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of `signoff` (lock, design, bench, mutants), the flow through
placement, `signoff run --early` on the placed database and the floorplan check, and
ends with a line `N passed, N failed`. Other targets:

| Target | Result |
|---|---|
| `make test` | lock, design and bench checks of `signoff` |
| `make synth` ... `make place` | flow stages, each leaving a checkpoint under build/flow/ |
| `make check_floorplan` | floorplan and scan targets on the placed database |
| `make model` | the reference model's BER run |
| `bash scripts/sizing.sh` | synthesis at NUM_STATES 2, 4 and 8 |
