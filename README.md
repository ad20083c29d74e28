# Lieksa-RRM

Lieksa-RRM is the read-retry and ordered-release manager of a 16-channel
enterprise SSD controller. It takes 1 KiB codewords from the LDPC hard-decoder
cluster on a 512-bit stream, checks their CRC-32, holds passing codewords in a
64 KiB buffer, has failing ones reread or soft-read through the channel
sequencers, and releases every codeword to the host DMA strictly in sequence
order on a 512-bit AXI4-Stream port. It is one flat ASAP7 block,
`lieksa_rrm`, at 1.0 GHz with eleven SRAMs, and it is built for static IR-drop
sign-off under a power-virus load.

![Routed layout](runs/layout.png)

The block is **not signed off**. The full `make signoff` on a clean checkout
of commit 50704c9 (run 25: the placement, tree and route of run 22 with the
gap between stacked macros and the split clock leaves, then the eco stage)
ended SIGNOFF FAIL with two real misses:

- IR drop: VDD 2.70% and VSS 2.47% against 2.4%, at the two slot-table SRAMs
  of the north strip. The 0.96 um gap between stacked macros raised them by
  1.92 um, and only one M6 row of each net now crosses them (12 M5-M6 vias a
  net against 24 in run 18, which read 2.10% and 1.99%).
- Slew: 329.5 ps at SS against 320 ps on one pin,
  `u_holding.stage_a_data[260]/SI`, the first register of scan chain 5,
  153 um from the scan-in buffer at its pin.

The `routing` and `clocks` checks failed only on their pending rows, which
that run carried from run 18: the router left no marker, and no clock pin
is over 60 ps at TT (worst 42.8 ps). Setup and hold pass in both modes at
SS, TT and FF (hold +0.9 ps at FF), as do DRC, LVS, equivalence,
crossings, gate-level simulation, coverage, mutants and the die-area goal.
Both misses stand in `signoff/pending` with their figures, and
`runs/signoff.csv` holds the run's recorded figures (written by `make
signoff SIGNOFF_FLAGS=--record`). Run 25's record is
`runs/08-stack-gap-leaves-skew.rst`.

The commits after 50704c9 change the power grid (the M6 offset) and the scan
stitching (repeaters on long scan-port connections) for the two misses;
`make` rebuilds from the power-grid stage for them. Run 27 took them to
global route (no overflow, setup +0.6 ps at SS after repair); that database
has not been routed or signed off.

The RTL is frozen at commit 173962c. None of the runs after it called for an
RTL change. From here on, an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures from the sign-off run are from the full `make signoff` on a clean
checkout of commit 50704c9 (run 25), unless the row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in, every codeword passing | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, run 25 sign-off |
| Throughput out | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, run 25 sign-off |
| Release latency | at most 8 cycles | 2 | bench `latency`, run 25 sign-off |
| Power-virus workload | under 50,000 cycles | 40,293 | bench `workload`, run 25 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | run 25 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 in control | run 25 sign-off |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | no negative slack | func +19.3 ps SS, +118.5 TT, +170.1 FF; shift +80.6 SS, +351.9 TT, +413.9 FF | run 25 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | no negative slack | +15.8 ps SS, +7.6 TT, +0.9 FF, in both modes | run 25 sign-off |
| Slew, capacitance | Liberty limits (320 ps) | 329.5 ps at SS on one pin (`u_holding.stage_a_data[260]/SI`, scan chain 5's first register), open; none over at TT and FF | run 25 sign-off |
| Routing | M1 to M7 for signals, no overflow, clean | no overflow, 0 router markers | run 25 sign-off |
| Cells | about 47,000 planned, 94,000 ceiling on the synthesized netlist | 78,952 synthesized; 100,375 placed in the final netlist, without fillers | runs 4 and 25 |
| Utilization | 53% routed | 52.2% | run 25, `make check-routed` |
| Outline | about 1.6:1, die at most 75,000 um2 | core 339.98 x 213.30 um (1.59), die 344.3 x 217.6 um = 74,927 um2 | run 25 sign-off |
| SLVT share | at most 35% of cells | 7.3% synthesized, 3.3% routed | run 25, `scripts/vt_share.py` |
| Clock skew, core domain | within 80 ps | 62.8 ps SS, 60.5 ps FF, 56.5 ps TT over all register and SRAM clock pins, on the extraction written and read back per corner as sign-off reads it; sign-off's own skew figure is 51.0 ps | run 25, `scripts/clock_skew.tcl` |
| Clock slew at register pins | at most 60 ps at TT | 42.8 ps | run 25 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,309 to 1,311 flops on clk and 99 on ring_clk, stitched by clock leaf; shift simulation passes (SCAN PASS, longest 1,311); chains traced on the routed database | run 25, `make scan-shift`, `make check-routed` |
| Static IR drop per rail | 3% at 1.25 times power-virus power (2.4% at it) | VDD 2.70%, VSS 2.47%, at the slot-table SRAMs, open (maps in `runs/ir/04-run25/`) | run 25 sign-off |
| Power with the workload | reported | 124.0 mW (SRAMs as their stated figures) | run 25 sign-off |
| Equivalence, LVS, DRC, crossings, structure, placement, grid, gate-level simulation, constraints | signoff checks | pass (DRC: no class of marker beyond a stock block's) | run 25 sign-off |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs `signoff` on the RTL and bench (lock, design, bench, coverage, mutants),
the reference-model tests, the four-state check, the flow through placement
with the floorplan and SLVT checks, `signoff run --early` on the placed
database, and the bad-input cases of the project's own checks. It ends with a
line `ci: N passed, N failed`. On a clean clone of commit 0751dc2, with
`MAKEFLAGS=THREADS=4` and an empty HOME, it took about 25 minutes and ended
`ci: 8 passed, 0 failed`.

| Target | What it does |
| --- | --- |
| `make bench` | `signoff run signoff/lieksa_rrm.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place` | synthesis and the physical stages up to placement, one database per stage under `build/lieksa_rrm/` |
| `make ci-flow` | placement plus the floorplan, SLVT and bump-source checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering and replay protocol (outside CI) |
| `make xcheck`, `make check-cases` | four-state check; bad-input cases of the own checks |
| `make final` | the stages after placement: scan, clock tree with chain stitching, global route with slew and hold repair, detailed route, the patch stage (nets whose far pins come near the slew limit are split by a buffer and routed again), the eco stage (threshold-voltage swaps on the routed database), final database and GDS |
| `make signoff` | every stage, then the full `signoff` run and the project's own scripts: floorplan and scan rules on the placed and routed databases, SLVT share, four-state check, scan shift, clock skew, IR maps, the hand-off views and their read-back (hours; outside CI) |
| `make handoff` | routed database, GDS, abstract LEF, Liberty and SPEF for each corner, netlist, both modes' constraints, the workload's activity and IR maps, and a manifest, under `build/lieksa_rrm/handoff` |
| `make check-views` | reads the hand-off views back: ports and pin edges, Liberty port timing against the budgets, GDS top cell |

A stage is rerun when the content of its inputs changes. `build/` may be a
link to a cache folder; nothing under it is committed.

Tools needed: the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, Python 3 with pytest and matplotlib, and rumur for `make model`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking bench and the model of the 64x28 SRAM, which the kit does not ship |
| `model/` | Python reference model and the Murphi models |
| `doc/` | interface specification, design plan, review table, model checking, integration notes |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `scripts/` | the project's own checks: floorplan rules, SLVT share, four-state simulation, clock skew, scan shift, IR maps |
| `signoff/` | sign-off configuration; the limits file is the specification's and is locked |
| `runs/` | run table, run records and the layout picture |
| `tests/` | model tests; `tests/cases/` holds the inputs the project writes for its checks |

