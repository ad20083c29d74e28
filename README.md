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

The picture is the floorplan of run 41's final database (release 1.3, drawn
the same from run 38's database of release 1.2), drawn by `make layout-picture`
(`scripts/layout_dump.tcl` and `scripts/layout_picture.py`): SRAMs outlined
and named, standard cells coloured by unit, spare-cell clusters boxed, supply
straps and wiring left out.

## Releases

| Version | Commit | Verdict | Signed off by |
| --- | --- | --- | --- |
| 1.0 | 1673774 | SIGNOFF PASS | run 29 (`make signoff` on a clean checkout of 60d5b72, same design and flow) and run 30 (`signoff run --release` on 1673774) |
| 1.1 | 3792f97 | SIGNOFF PASS | run 34 (`make signoff --record` from an empty build folder, flow of 1f77d79) and run 35 (`signoff run --release` on 3792f97) |
| 1.2 | 24187a5 | SIGNOFF PASS | runs 37 and 38 (layout, flow of 61bd823), run 39 (`make signoff --record` on 20fc8c8) and run 40 (`signoff run --release` on 24187a5) |
| 1.3 | 52a6d59 | SIGNOFF PASS | run 41 (layout, `make final` from an empty build folder, clean clone of 0e1e053, same stage files), run 42 (`make signoff --record` on 52a6d59) and run 43 (`signoff run --release` on 52a6d59) |

Release 1.3 is the signed-off release, and the figures below are its own.
Its record is `runs/release-1.3.rst`; those of the earlier releases are
`runs/release-1.2.rst`, `runs/release-1.1.rst` and `runs/release-1.0.rst`.
A checkout of each release commit holds every file that `make signoff`
needs to build that release. Releases 1.0, 1.1 and 1.3 were signed off on
such builds. Release 1.2's stages were built over two runs on one build
folder, and run 41 then made the same final database, byte for byte, in
one run from an empty build folder.

Release 1.3 changes only the interface specification against 1.2. It now
gives the enqueue rate and latency of the retry queue, the purge against a
grant in pin cycles, the delay from a hole timeout to the dead release, the
edge on which each counter counts, the race of an arrival with its own
retry issue, and the throughput window. The RTL, bench, flow and layout
are those of 1.2.

Release 1.2 changes the RTL once against 1.0 and 1.1 (commit ae72ed8):
`in_ready` samples the `rst_n` pin and falls on the first edge that samples
it low, so no beat is taken on the edge from which the core reset acts
(interface specification, Clocks and resets; bench check in 4caef68). In
the flow, the spare-cell plan counts the port pins (f75a179), the route
stage repairs slew on its own global route before the detailed route
(6daf5b9), and the eco stage aims 1 ps past the setup and hold figures that
sign-off judges (61bd823). The runs behind it are recorded in
`runs/12-intake-ready-reset.rst` (runs 36 to 39). Release 1.1 added to 1.0,
in the flow, tests and documents only, spare cells for metal-only changes, a
fanout limit of 32, hold margins by endpoint class with a 5 ps hold goal,
M2 and M3 routing keep-outs along the macro faces, the floorplan picture
and the reasons for the surviving mutants (`doc/mutants.rst`). No ECO or
metal-change script exists outside the flow. An RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Figures are from the sign-off of release 1.3 (run 42: `make signoff` on a
clean checkout, on the layout of run 41, stages at 8 threads, sign-off and
own scripts at 14), unless the row names another run. Every figure equals
that of release 1.2's sign-off, run 39.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in, every codeword passing | at least 990 beats in every 1,000 cycles after the first beat has left | 1000, over one window of 4,000 cycles | bench `throughput`, run 42 sign-off |
| Throughput out | at least 990 beats in every 1,000 cycles after the first beat has left | 1000, over one window of 4,000 cycles (998 in the first windows, a probe outside the bench, record of release 1.3) | bench `throughput`, run 42 sign-off |
| Release latency | at most 8 cycles | 2 | bench `latency`, run 42 sign-off |
| Power-virus workload | under 50,000 cycles | 40,293 | bench `workload`, run 42 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | run 42 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 in control (survivors in `doc/mutants.rst`) | run 42 sign-off |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | no negative slack | func +2.1 ps SS, +105.2 TT, +161.4 FF; shift +91.8 SS, +368.6 TT, +500.6 FF | run 42 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | no negative slack; goal at least +5 ps | +19.4 ps SS, +13.5 TT, +6.7 FF, in both modes; goal met | run 42 sign-off |
| Slew, capacitance, fanout | Liberty limits (320 ps, 23.04 fF); fanout 32 in the constraints | worst 288.9 ps at SS, 276.8 ps at TT, 270.7 ps at FF; worst 12.0 fF; worst fanout 32 | run 42 sign-off |
| Routing | M1 to M7 for signals, no overflow, clean | no overflow, 0 router markers, 0 opens and shorts | run 42 sign-off |
| Cells | about 47,000 planned, 94,000 ceiling on the synthesized netlist | 79,085 synthesized; 105,993 placed in the final netlist, without fillers | run 42 sign-off |
| Utilization | 53% routed | 52.9% (47.9% placed) | run 42, `make check-routed`, `make check-floorplan` |
| Outline | about 1.6:1, die at most 75,000 um2 | core 339.98 x 213.30 um (1.59), die 344.3 x 217.6 um = 74,927 um2 | run 42 sign-off |
| SLVT share | at most 35% of cells | 7.1% synthesized, 3.7% placed, 3.0% routed | run 42, `scripts/vt_share.py` |
| Clock skew, core domain | within 80 ps | 64.5 ps SS, 48.2 ps FF, 51.1 ps TT over all register and SRAM clock pins, on the extraction written and read back per corner as sign-off reads it; sign-off's own skew figure is 51.7 ps | run 42, `scripts/clock_skew.tcl` |
| Clock slew at register pins | at most 60 ps at TT | 48.4 ps | run 42 sign-off |
| Port skew at port registers | sign-off limit, 50 ps in mode func | 26.4 ps SS, 19.8 ps TT, 17.6 ps FF | run 42 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,312 to 1,315 flops on clk and 100 on ring_clk, stitched by clock leaf, spare flops included; shift simulation passes (SCAN PASS, longest 1,315); chains traced on the routed database | run 42, `make scan-shift`, `make check-routed` |
| Spare cells | about 1% of the instances, every logic cell within about 25 um of a cluster | 49 clusters, 1,029 cells, 0.97% of the routed design's cells; farthest logic cell 24.1 um | run 42, `make check-routed` |
| Static IR drop per rail | 3% at 1.25 times power-virus power (2.4% at it) | VDD 2.02% at a slot-table SRAM, VSS 2.07% at the other slot-table SRAM (maps in `runs/ir/08-run39/`, the same bytes in run 42) | run 42 sign-off |
| Power with the workload | reported | 124.7 mW (SRAMs as their stated figures) | run 42 sign-off |
| Equivalence, LVS, DRC, crossings, structure, placement, grid, gate-level simulation, constraints | signoff checks | pass (DRC: no class of marker beyond a stock block's) | run 42 sign-off |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs `signoff` on the RTL and bench (lock, design, bench, coverage, mutants),
the reference-model tests, the four-state check, the flow through placement
with the floorplan and SLVT checks, `signoff run --early` on the placed
database, and the bad-input cases of the project's own checks. It ends with a
line `ci: N passed, N failed`. On a clean clone of commit 52a6d59 (release
1.3), with `MAKEFLAGS=THREADS=8` and an empty HOME, it took 1,374 s and
ended `ci: 8 passed, 0 failed`.

| Target | What it does |
| --- | --- |
| `make bench` | `signoff run signoff/lieksa_rrm.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place` | synthesis and the physical stages up to placement, one database per stage under `build/lieksa_rrm/` |
| `make ci-flow` | placement, with the spare-cell clusters, plus the floorplan and spare-cell, SLVT and bump-source checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering and replay protocol (outside CI) |
| `make xcheck`, `make check-cases` | four-state check; bad-input cases of the own checks |
| `make final` | the stages after placement: scan, clock tree with chain stitching, global route with slew and hold repair and the M2 and M3 keep-outs along the macro faces, the preroute stage (setup repair on a new global route, then a hold top-up), the route stage (slew and capacitance repair on its own global route, then detailed route), the patch stage (nets whose far pins come near the slew limit are split by a buffer and routed again; a safety step that normally finds nothing), the eco stage (threshold-voltage swaps on the routed database for the last setup, clock-slew and hold endpoints, aiming at +1 ps of setup at SS and 6 ps of hold), final database and GDS |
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

