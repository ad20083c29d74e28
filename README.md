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

The block is **not signed off**. It is routed: the flow runs from RTL through
scan, clock tree, global route with hold repair, detailed route and fill
(run 12, commit 861239d). The full `make signoff` from a clean checkout of
that commit ran to its verdict, SIGNOFF FAIL: routing, IR drop, slack, clock
slew and electrical slew miss their limits, and several rows of the pending
list were stale and named checks that passed (the list is now corrected).
Of the project's own scripts, all passed except clock skew. Every miss is
listed in `signoff/pending` with its figure, and `runs/signoff.csv` holds the
run's recorded figures (written by `make signoff SIGNOFF_FLAGS=--record`).

The RTL is frozen at commit 173962c. None of the runs after it, up to the
routed design of run 12, called for an RTL change. From here on, an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in, every codeword passing | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, commit 173962c |
| Throughput out | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, commit 173962c |
| Release latency | at most 8 cycles | 2 | bench `latency`, commit 173962c |
| Power-virus workload | under 50,000 cycles | 40,293 | bench `workload`, commit 173962c |
| Coverage | 90% of lines and branches | 100% and 99.4% | `make bench`, commit 173962c |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `make bench`, commit 173962c |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | no negative slack | -45.9 ps, 210 endpoints (rel_tready to rel_tdata[321]); +0.3 ps at global route | full sign-off run on 861239d, run 12 |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | -21.2 ps at FF (148 endpoints), -19.3 ps at SS (21), u_intake.pin_data to i1_data | full sign-off run on 861239d, open |
| Routing | M1 to M7 for signals, no overflow, clean | no overflow; 7 metal-spacing markers after detailed route | run 12, open |
| Cells | about 47,000 planned, 94,000 ceiling on the synthesized netlist | 78,952 synthesized; 106,418 routed (8,419 taps, 3,003 hold delay cells), plus 177,900 fillers | runs 4 and 12 |
| Utilization | 53% routed | 52.3% | run 12, `make check-routed` |
| Outline | about 1.6:1 | core 339.98 x 213.30 um = 72,519 um2 (1.59), die 344.3 x 217.6 um | run 5 onwards |
| SLVT share | at most 35% of cells | 7.3% synthesized, 3.1% routed | runs 4 and 12, `scripts/vt_share.py` |
| Clock skew, core domain | within 80 ps | 136.0 ps SS, 78.7 ps FF, 99.3 ps TT, set by the SRAM clock pins | run 12, `scripts/clock_skew.tcl`, open |
| Scan | 16 chains, every flop | 16 chains of 1,309 to 1,312 flops on clk and 99 on ring_clk, stitched by clock leaf; shift simulation passes; chains traced on the routed database | runs 9 and 12 |
| Slew | at most 320 ps | 296 pins over at SS, worst 468.5 ps | full sign-off run on 861239d, open |
| Equivalence, LVS, DRC (on the 154 of 770 windows that the command draws), crossings, structure, placement, grid, antenna, gate-level simulation, power, constraints, mutants, coverage | signoff checks | pass | full sign-off run on 861239d |
| Static IR drop per rail | 3% at 1.25 times power-virus power (2.4% at it) | VDD 3.40%, VSS 2.91% at the power pins of the three north-strip SRAMs; standard cells at most 1.60% and 1.58% (maps in `runs/ir/`) | full sign-off run on 861239d, open |
| Power with the workload | reported | 129.0 mW (SRAMs as their stated figures) | full sign-off run on 861239d |
| Clock slew at register pins | at most 60 ps at TT | 178.9 ps at 21 ring_clk pins | full sign-off run on 861239d, open |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs `signoff` on the RTL and bench (lock, design, bench, coverage, mutants),
the reference-model tests, the four-state check, the flow through placement
with the floorplan and SLVT checks, `signoff run --early` on the placed
database, and the bad-input cases of the project's own checks. It ends with a
line `ci: N passed, N failed`. On a clean clone of commit be2c2e3 it took
about 25 minutes and ended `ci: 8 passed, 0 failed`, with the same placed
slack as run 5.

| Target | What it does |
| --- | --- |
| `make bench` | `signoff run signoff/lieksa_rrm.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place` | synthesis and the physical stages up to placement, one database per stage under `build/lieksa_rrm/` |
| `make ci-flow` | placement plus the floorplan, SLVT and bump-source checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering and replay protocol (outside CI) |
| `make xcheck`, `make check-cases` | four-state check; bad-input cases of the own checks |
| `make final` | the stages after placement: scan, clock tree with chain stitching, global route with hold repair, detailed route, final database and GDS |
| `make signoff` | every stage, then the full `signoff` run and the project's own scripts: floorplan and scan rules on the placed and routed databases, SLVT share, four-state check, scan shift, clock skew, IR maps (hours; outside CI) |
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

