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

The picture is the floorplan of run 34's final database (release 1.1, final
stage, flow of commit 1f77d79), drawn by `make layout-picture`
(`scripts/layout_dump.tcl` and `scripts/layout_picture.py`): SRAMs outlined
and named, standard cells coloured by unit, spare-cell clusters boxed, supply
straps and wiring left out.

## Releases

| Version | Commit | Verdict | Signed off by |
| --- | --- | --- | --- |
| 1.0 | 1673774 | SIGNOFF PASS | run 29 (`make signoff` on a clean checkout of 60d5b72, same design and flow) and run 30 (`signoff run --release` on 1673774) |
| 1.1 | 3792f97 | SIGNOFF PASS | run 34 (`make signoff --record` from an empty build folder, flow of 1f77d79) and run 35 (`signoff run --release` on 3792f97) |

Release 1.1 is the signed-off release, and the figures below are its own.
Its record is `runs/release-1.1.rst`; release 1.0's is
`runs/release-1.0.rst`, and a checkout of 1673774 still rebuilds 1.0 with
`make signoff`. Release 1.1 keeps 1.0's RTL and adds, in the flow, tests and
documents only: spare cells for metal-only changes (49 clusters, 1,029
cells), a fanout limit of 32 in both modes' constraints with a 30% slew
margin in the repair before routing, hold margins by endpoint class before
routing with a 5 ps hold goal at FF judged by sign-off, routing keep-outs
on M2 and M3 along the macro faces (which took the router from one marker
on runs 31 and 33 to none), this floorplan picture, and the reasons for the
surviving mutants (`doc/mutants.rst`). The runs that led to it are recorded
in `runs/10-spares-fanout-hold.rst` (runs 31 and 32) and
`runs/11-empty-build-run33.rst` (run 33).

Releases 1.0 and 1.1 have the RTL of commit 173962c. The RTL has changed
once since, in commit ae72ed8: `in_ready` now samples the `rst_n` pin and
falls on the first edge that samples it low, so no beat is taken on the edge
from which the core reset acts (record in `runs/12-intake-ready-reset.rst`,
bench check in 4caef68). That RTL is not yet signed off. Its layout, run 36
from an empty build folder, routed with no marker but stopped in the patch
stage, and its placement broke the spare-cell reach rule, which the spare
plan of f75a179 mends (both in the same record). The figures below stay
those of release 1.1. An RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures are from the full `make signoff` of release 1.1 (run 34: a clean
checkout with an empty build folder, stages at 8 threads, sign-off and own
scripts at 14), unless the row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in, every codeword passing | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, run 34 sign-off |
| Throughput out | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, run 34 sign-off |
| Release latency | at most 8 cycles | 2 | bench `latency`, run 34 sign-off |
| Power-virus workload | under 50,000 cycles | 40,293 | bench `workload`, run 34 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | run 34 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 in control (survivors in `doc/mutants.rst`) | run 34 sign-off |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | no negative slack | func +4.3 ps SS, +107.8 TT, +162.8 FF; shift +66.7 SS, +368.2 TT, +492.6 FF | run 34 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | no negative slack; goal at least +5 ps | +7.3 ps SS, +10.8 TT, +5.3 FF, in both modes; goal met | run 34 sign-off |
| Slew, capacitance, fanout | Liberty limits (320 ps, 23.04 fF); fanout 32 in the constraints | worst 279.4 ps at SS, 260.2 ps at TT, 254.3 ps at FF; worst 12.1 fF; worst fanout 32 | run 34 sign-off |
| Routing | M1 to M7 for signals, no overflow, clean | no overflow, 0 router markers, 0 opens and shorts | run 34 sign-off |
| Cells | about 47,000 planned, 94,000 ceiling on the synthesized netlist | 78,952 synthesized; 107,004 placed in the final netlist, without fillers | run 34 sign-off |
| Utilization | 53% routed | 53.0% (48.0% placed) | run 34, `make check-routed`, `make check-floorplan` |
| Outline | about 1.6:1, die at most 75,000 um2 | core 339.98 x 213.30 um (1.59), die 344.3 x 217.6 um = 74,927 um2 | run 34 sign-off |
| SLVT share | at most 35% of cells | 7.3% synthesized, 3.7% placed, 3.2% routed | run 34, `scripts/vt_share.py` |
| Clock skew, core domain | within 80 ps | 67.8 ps SS, 46.5 ps FF, 51.0 ps TT over all register and SRAM clock pins, on the extraction written and read back per corner as sign-off reads it; sign-off's own skew figure is 50.2 ps | run 34, `scripts/clock_skew.tcl` |
| Clock slew at register pins | at most 60 ps at TT | 48.4 ps | run 34 sign-off |
| Port skew at port registers | sign-off limit, 50 ps in mode func | 20.6 ps SS, 21.0 ps TT, 22.0 ps FF | run 34 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,312 to 1,315 flops on clk and 100 on ring_clk, stitched by clock leaf, spare flops included; shift simulation passes (SCAN PASS, longest 1,315); chains traced on the routed database | run 34, `make scan-shift`, `make check-routed` |
| Spare cells | about 1% of the instances, every logic cell within about 25 um of a cluster | 49 clusters, 1,029 cells, 0.96% of the routed design's cells; farthest logic cell 24.1 um | run 34, `make check-routed` |
| Static IR drop per rail | 3% at 1.25 times power-virus power (2.4% at it) | VDD 2.02% at a slot-table SRAM, VSS 2.07% at the other slot-table SRAM (maps in `runs/ir/07-run34/`) | run 34 sign-off |
| Power with the workload | reported | 125.2 mW (SRAMs as their stated figures) | run 34 sign-off |
| Equivalence, LVS, DRC, crossings, structure, placement, grid, gate-level simulation, constraints | signoff checks | pass (DRC: no class of marker beyond a stock block's) | run 34 sign-off |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs `signoff` on the RTL and bench (lock, design, bench, coverage, mutants),
the reference-model tests, the four-state check, the flow through placement
with the floorplan and SLVT checks, `signoff run --early` on the placed
database, and the bad-input cases of the project's own checks. It ends with a
line `ci: N passed, N failed`. On a clean clone of commit f75a179, with
`MAKEFLAGS=THREADS=8` and an empty HOME, it took 1,049 s and ended
`ci: 8 passed, 0 failed`.

| Target | What it does |
| --- | --- |
| `make bench` | `signoff run signoff/lieksa_rrm.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place` | synthesis and the physical stages up to placement, one database per stage under `build/lieksa_rrm/` |
| `make ci-flow` | placement, with the spare-cell clusters, plus the floorplan and spare-cell, SLVT and bump-source checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering and replay protocol (outside CI) |
| `make xcheck`, `make check-cases` | four-state check; bad-input cases of the own checks |
| `make final` | the stages after placement: scan, clock tree with chain stitching, global route with slew and hold repair and the M2 and M3 keep-outs along the macro faces, the preroute stage (setup repair on a new global route, then a hold top-up), detailed route, the patch stage (nets whose far pins come near the slew limit are split by a buffer and routed again; a safety step that normally finds nothing), the eco stage (threshold-voltage swaps on the routed database for the last setup, clock-slew and hold endpoints), final database and GDS |
| `make signoff` | every stage, then the full `signoff` run and the project's own scripts: floorplan and scan rules on the placed and routed databases, SLVT share, four-state check, scan shift, clock skew, IR maps, the hand-off views and their read-back (hours; outside CI) |
| `make layout-picture` | `runs/layout.png` from the final database: the floorplan with SRAMs named, standard cells coloured by unit and spare clusters boxed (`scripts/layout_dump.tcl`, `scripts/layout_picture.py`) |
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
| `doc/` | interface specification, design plan, review table, model checking, integration notes, mutant survivors |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `scripts/` | the project's own checks: floorplan and spare-cell rules, SLVT share, four-state simulation, clock skew, scan shift, IR maps; the layout picture |
| `signoff/` | sign-off configuration; the limits file is the specification's and is locked |
| `runs/` | run table, run records and the layout picture |
| `tests/` | model tests; `tests/cases/` holds the inputs the project writes for its checks |

