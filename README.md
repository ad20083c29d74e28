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

The picture is the floorplan of run 31's routed database (route stage, from
commit 530c5e2), drawn by `make layout-picture` (`scripts/layout_dump.tcl`
and `scripts/layout_picture.py`): SRAMs outlined and named, standard cells
coloured by unit, spare-cell clusters boxed, supply straps and wiring left
out.

## Releases

| Version | Commit | Verdict | Signed off by |
| --- | --- | --- | --- |
| 1.0 | 1673774 | SIGNOFF PASS | run 29 (`make signoff` on a clean checkout of 60d5b72, same design and flow) and run 30 (`signoff run --release` on 1673774) |
| 1.1 | open | not signed off yet | run 33, from an empty build folder on fd31500, reached the routed design with one router marker; its patch, eco and final stages and its sign-off have not ended; runs 31 and 32 came before it |

Release 1.0 is the signed-off release. Its record is `runs/release-1.0.rst`,
and a checkout of 1673774 rebuilds it with `make signoff`. Release 1.1 adds
spare cells for metal-only changes (49 clusters, 1,029 cells), a fanout limit
in both modes' constraints, hold margins by endpoint class before routing
with a 5 ps hold goal judged by sign-off, a floorplan picture, and the
reasons for the surviving mutants (`doc/mutants.rst`); its runs are recorded
in `runs/10-spares-fanout-hold.rst` (runs 31 and 32) and
`runs/11-empty-build-run33.rst` (run 33). Run 33, the first from an empty
build folder, met the fanout limit and slew margin again (the patch stage
found no net to split), left no register clock pin over the clock-slew
check, reached the preroute stage with +5.7 ps of hold at FF and -3.0 ps of
setup at SS, and ended its detailed route with one M2 spacing marker at the
west pin face of a bank SRAM, the same face as run 31's. That marker sends
the patch stage into a second whole-die detailed route, and on run 33's
machine the route stage alone took 12,061 s, so no sign-off of 1.1 has
ended. Until 1.1 is signed off, the table of
targets below and the hand-off describe release 1.0.

The RTL is frozen at commit 173962c. None of the runs after it called for an
RTL change. From here on, an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures are from the full `make signoff` on a clean checkout of commit
60d5b72 (run 29), unless the row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in, every codeword passing | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, run 29 sign-off |
| Throughput out | at least 990 beats per 1000 cycles | 1000 | bench `throughput`, run 29 sign-off |
| Release latency | at most 8 cycles | 2 | bench `latency`, run 29 sign-off |
| Power-virus workload | under 50,000 cycles | 40,293 | bench `workload`, run 29 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | run 29 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 in control | run 29 sign-off |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, both modes | no negative slack | func +18.9 ps SS, +136.8 TT, +190.5 FF; shift +72.8 SS, +352.4 TT, +424.4 FF | run 29 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | no negative slack | +6.9 ps SS, +3.8 TT, +0.29 FF, in both modes | run 29 sign-off |
| Slew, capacitance | Liberty limits (320 ps, 23.04 fF) | worst 303.0 ps at SS, 246.0 ps at TT, 245.3 ps at FF; worst 18.4 fF | run 29 sign-off |
| Routing | M1 to M7 for signals, no overflow, clean | no overflow, 0 router markers, 0 opens and shorts | run 29 sign-off |
| Cells | about 47,000 planned, 94,000 ceiling on the synthesized netlist | 78,952 synthesized; 100,327 placed in the final netlist, without fillers | runs 4 and 29 |
| Utilization | 53% routed | 52.2% (47.9% placed) | run 29, `make check-routed` |
| Outline | about 1.6:1, die at most 75,000 um2 | core 339.98 x 213.30 um (1.59), die 344.3 x 217.6 um = 74,927 um2 | run 29 sign-off |
| SLVT share | at most 35% of cells | 7.3% synthesized, 3.7% placed, 3.2% routed | run 29, `scripts/vt_share.py` |
| Clock skew, core domain | within 80 ps | 65.5 ps SS, 49.4 ps FF, 49.1 ps TT over all register and SRAM clock pins, on the extraction written and read back per corner as sign-off reads it; sign-off's own skew figure is 49.1 ps | run 29, `scripts/clock_skew.tcl` |
| Clock slew at register pins | at most 60 ps at TT | 42.0 ps | run 29 sign-off |
| Port skew at port registers | sign-off limit, 50 ps in mode func | 22.5 ps SS, 21.2 ps TT, 24.5 ps FF | run 29 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,309 to 1,311 flops on clk and 99 on ring_clk, stitched by clock leaf; shift simulation passes (SCAN PASS, longest 1,311); chains traced on the routed database | run 29, `make scan-shift`, `make check-routed` |
| Static IR drop per rail | 3% at 1.25 times power-virus power (2.4% at it) | VDD 2.02% at a slot-table SRAM, VSS 2.25% at the clock root buffer of the registers (maps in `runs/ir/06-run29/`) | run 29 sign-off |
| Power with the workload | reported | 124.0 mW (SRAMs as their stated figures) | run 29 sign-off |
| Equivalence, LVS, DRC, crossings, structure, placement, grid, gate-level simulation, constraints | signoff checks | pass (DRC: no class of marker beyond a stock block's) | run 29 sign-off |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs `signoff` on the RTL and bench (lock, design, bench, coverage, mutants),
the reference-model tests, the four-state check, the flow through placement
with the floorplan and SLVT checks, `signoff run --early` on the placed
database, and the bad-input cases of the project's own checks. It ends with a
line `ci: N passed, N failed`. On a clean clone of commit fd31500, with
`MAKEFLAGS=THREADS=4` and an empty HOME, it took 2,398 s beside run 33's
first stages and ended `ci: 8 passed, 0 failed` (on 5f700b2, on a faster
machine, 1,074 s).

| Target | What it does |
| --- | --- |
| `make bench` | `signoff run signoff/lieksa_rrm.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place` | synthesis and the physical stages up to placement, one database per stage under `build/lieksa_rrm/` |
| `make ci-flow` | placement, with the spare-cell clusters, plus the floorplan and spare-cell, SLVT and bump-source checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models of the ordering and replay protocol (outside CI) |
| `make xcheck`, `make check-cases` | four-state check; bad-input cases of the own checks |
| `make final` | the stages after placement: scan, clock tree with chain stitching, global route with slew and hold repair, the preroute stage (setup repair on a new global route, then a hold top-up), detailed route, the patch stage (nets whose far pins come near the slew limit are split by a buffer and routed again; a safety step that normally finds nothing), the eco stage (threshold-voltage swaps on the routed database for the last setup, clock-slew and hold endpoints), final database and GDS |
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

