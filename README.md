# Scorodite-RSU

Scorodite-RSU is the baseband chip of an eight-element 5.8 GHz DSRC roadside receiver for free-flow
tolling gantries, in IHP SG13G2 at 120 MHz. It takes lane-serial 10-bit I/Q samples of eight antenna
elements from an external ADC, demodulates the 250 kbit/s subcarrier-PSK uplink with per-element carrier
and subcarrier loops, recovers HDLC frames, measures the interferometric phase between neighbouring
elements to locate the transponder's lane, keeps a track table, and sends a 16-byte record per good frame
over a byte port. It has ten SRAM macros, a 64-pad ring, full scan and a memory BIST run through an
IEEE 1149.1 TAP.

![Routed layout](runs/routed_layout.png)

The picture is the routed design (run B3 in runs/runs.rst, commit ce338b7): pads, the eight element buffers in two
columns on the east side, the two track tables in the south-east, and the logic in the west.

**Status: not signed off.** The current RTL has been taken through the clock tree, hold repair in every
mode, detailed routing, fill and a GDS with seal ring and metal fill (run B3, runs/backend.rst). The
sign-off command's whole run on that layout has not been recorded yet, and capture-mode setup and the
slow-corner clock skew miss. B3 was built with the test-mode exceptions of commit ce338b7; commits
5f55cae and 4cdec36 narrowed them to hold-only cuts and a crossing bound, which the sign-off rules require,
and the layout has not been rebuilt with them. Each figure below names the run and commit that gave it.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 120 MHz (8.333 ns) at slow 1.08 V 125 C | placed, ideal clocks: flop setup slack +1.02 ns in func and bist; -0.08 ns in capture (one ADC input into a falling-edge flop) | P2, 56120fc |
| sign-off timing, every mode and corner | setup and hold met | flow's own routed timing (not the sign-off command): func and bist setup met at slow, hold -0.054 ns at fast; capture setup -1.279 ns (TNS -47.0); shift and capture hold -0.068 ns at fast | B3, ce338b7 |
| uncertainty | 0.25 ns setup, 50 ps hold | in every mode's SDC (constraints/margins.sdc) | `signoff --early`, CI |
| ADC input delay | 4.0 ns per edge, of 10 ns | in the SDC; placed slack +3.76 ns at the falling-edge capture | P2, 56120fc |
| report output and ready | 14 ns of 33.3 ns | in the SDC; placed slack +13.08 ns on rpt_data | P2, 56120fc |
| ring and TAP ports | 20 ns of 50 ns | in the SDC; placed slack ring_out +24.45 ns, tap_tdo +24.84 ns (launched on the rising edge since review R20) | P2, 56120fc |
| insertion delay and skew of core_clk | at most 3.5 ns, skew at most 0.6 ns | `make clock-tree` on the routed layout: insertion 2.759 ns slow, 1.909 typical, 1.410 fast; skew 0.690 ns slow (misses), 0.530 typical, 0.446 fast | B3, ce338b7 |
| hold buffers | under 8% of cell area in every mode | `make hold-buffers`: func and bist 0.83%, shift 0.05%, capture 1.62%, all modes together 2.50% | B3, ce338b7 |
| starting utilization | 54% in a square core, 16 pads a side | 53.25% of a 1,844.64 um square core; pads 16 a side in the plan's order | P2, 56120fc |
| static IR drop | 2% per rail at 1.25 x parallel-BIST power (1.6% at that power) | not run | open |
| latency, ADC pin to mixer output | at most 24 core cycles, identical in all eight elements | worst 21 cycles, identical in all eight; 20 for the first set after a core soft reset with the FIFO full | `make latency` in CI, c15876c |
| throughput | one set every 12 core cycles, none dropped | 12.001 cycles a set, 0 dropped | bench `+test=workload` in CI, c15876c |
| scan | eight chains balanced within 1%, lockups at tree crossings | 8 x 1,254 flops (0.00%), 6 lockup latches; flush passes on the placed netlist | P2, `make scan-shift`, 56120fc |
| memory BIST | passes on clean models, logs an injected stuck-at bit | RTL: bench `+test=bist`. Netlist (`make bist-netlist`): passes clean and logs the stuck address and bit in each of the ten macros on the placed netlist; not yet run on the routed final netlist | ce338b7 |
| cells | about 32,000 (estimate); ceiling 64,000 | 68,369 synthesized, 63,520 without buffers | P2, 56120fc |

## What is closed and what is open

Closed, with the run that shows it:
- Specification, interface, review table (R1 to R20) and integration notes in doc/.
- Reference model and test cases (`make cases-check`).
- RTL of every unit at full size; `FRONTEND_DATAPATHS = 4` from the first synthesis (runs/first_synthesis.rst).
- Bench: twelve runs pass under `signoff run --only lock,design,bench` (CI); +test=bist also cuts a BIST
  run with rst_n while table words read all ones and checks that the case then gives new tracks (R17).
- Flow through detailed placement with scan stitched, every mode's SDC read strictly and `check_setup`
  clean, `signoff run --early` on the placed database (CI).
- Own checks: latency, four-state reset, floorplan and scan rules, scan flush, each with a bad input
  shown failing.

Open (each a next work item):
- Mutation check: 24 of 30 caught over all modules, bar 26; the control draw passes (signoff/pending).
- The sign-off command's whole run on the B3 layout (all modes, corners, power and IR on the BIST
  window, DRC and LVS), recorded in runs/signoff.csv, with every miss in signoff/pending.
- Capture-mode setup on the routed layout (-1.279 ns): hold cells on the TAP and ring inputs, report
  data into rpt_clk_div, and scan chains 1 and 2 that end at the TAP in the south-west, far from their
  scan-out pads. The ECO stage for these and for the small fast-corner hold misses is not written yet.
- core_clk skew at the slow corner, 0.690 ns against 0.6 (own script, signoff/pending).
- One antenna net after routing; Activ and GatPoly fill in the GDS (only metal fill so far).
- Own checks on the routed netlist (`make netlist-checks`, `make scan-shift-final`) and `make signoff`
  as a whole have not been run end to end; coverage is not yet in CI; RTL freeze is not declared.
- The cell count is about twice the plan's estimate (68,369); the loop engine and the lane locator are
  the largest units.
- TAP deviations from IEEE 1149.1 (rising-edge updates, TDO launched on the rising edge, no
  boundary-scan register) are listed in doc/interface.rst.

## Building and testing

The test command, which CI runs:

    make -j 3 test

It runs `signoff run signoff/scorodite_rsu.toml --only lock,design,bench,mutants`, the flow through global and
detailed placement (`make ci-flow`: synthesis, pads, floorplan, macros, scan replacement, grid, placement,
timing in every mode, the floorplan and scan check and its bad case), `signoff run --early` on the placed
database, the reference model's case check, the latency check and the four-state reset check, with the
bad inputs of the own checks shown failing.

It took 25 minutes on this machine from a fresh clone (commit 4cdec36), most of it the mutation check. Other targets: `make synth`, `make place`,
`make timing`, `make picture`, `make latency`, `make reset-x`, `make scan-shift` (about 8 minutes, not in
CI), `make cases` (regenerates tests/cases/ from the model).

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, Verilator, Icarus Verilog, KLayout, and Python 3 with numpy.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | the RTL, one module per file; rtl/lib/ holds the wrappers of SRAMs, clock cells and synchronizers |
| tb/ | the self-checking top-level bench |
| model/ | the Python reference model and the case generator |
| tests/ | test cases (tests/cases/, generated by the model), the latency and reset checks |
| constraints/ | the SDC of each mode, built from pieces by clock and interface |
| flow/ | ORFS settings and the project's own OpenROAD stages |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | the specification (plan.rst), the interface, the review table and the integration notes |
| runs/ | the table of runs and the records of the runs that decided something |
