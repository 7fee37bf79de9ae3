# Nechako-RCE

Nechako-RCE is the next-hop reference-count and reclamation engine of one
forwarding slice of a router ASIC. It counts the routes that reference each of
16,384 next-hop objects and returns an object's ID once its count has reached
zero and every packet that might still hold its pointer has left the
forwarding pipeline. It is built in ASAP7 at 850 MHz as a top level with four
hardened bank partitions and a sweep partition, 35 SRAM macros and about
124,000 cells as placed.

![The top level after placement: four banks in the corners, the top's logic and the sweep in the spine](runs/rce_top_placed.png)

**Status: not signed off.** Every level has been built from an empty
build folder at commit 42066d0 and later (`runs/2026-12-23-fourth-top.rst`).
The latest top is the tenth (`runs/2026-12-25-tenth-top.rst`), routed on
the ninth build's partitions (`runs/2026-12-25-ninth-build.rst`), whose
whole runs both end SIGNOFF PASS (bank setup +62.2 ps, hold +8.0 ps; sweep
+80.8 ps, +12.0 ps). The tenth top's final stage ran its ECO loop for one
round (setup -2.5 ps on the routed wires before it) and ends at setup
+15.6 ps (SS) and hold +10.1 ps (FF) with no DRC marker from the router
and no pin over the slew limit; flat timing across both levels passes in
both modes at SS and FF (func SS setup +25.5 ps, func FF hold +9.8 ps).
The tenth top's whole run with the present pending list (signoff 1.6d)
ends SIGNOFF OPEN: every group passes, drc among them, except `ir` and
`lvs`, which stay OPEN on their `tool:` rows (setup +14.7 ps, hold
+9.8 ps, port skew 34.4 ps; `runs/2026-12-25-tenth-top.rst`). Its first
whole run had ended SIGNOFF FAIL only on a stale pending row, since
removed. `.ci/run` passed at 9490c09 in a fresh clone (33 minutes).
The two checks that cannot serve this design as it stands (the `tool:`
rows in `signoff/pending`, retried on the tenth top) are these: `ir` puts each partition's power
on one node at its centre, and `lvs` counts only the top cell's own taps
for its n-wells. `make ir-levels` and `make wells-check` stand in for them;
the first fails on the same one-node loads, the second passes. The port
budgets are frozen at commit 21919f4 (`constraints/port_budgets.frozen`,
kept by `make budget-freeze-check` in CI); `make budget-check` finds the
tenth top over its share on 5 of the 22 groups, with outputs read by edge
(4 as first read; the eighth: 11), since the top is timed on the
partitions' real views. A top timed on views made from the budgets
(`TOP_VIEW_BASIS=budget`), built to global route, missed its shares by up
to 60.3 ps, on clock skew between its partition-facing registers and the
partitions and on hold buffers in narrow output windows; tapping each
partition to the mean of those registers made it worse. Those views held
inputs 35 ps too tight and read slow outputs about 60 ps late; mended, a
top on them reached global route at setup -21.0 ps with its partition
crossings within 8.8 ps of their shares. The views still read the
partitions' latency as one midway figure (pending `port_budgets`,
`doc/budgets.rst`). The RTL is frozen at commit
c77ee73. Figures name their run.

## Targets and results

Timing figures are estimates: they rest on the fake SRAMs' abstract,
typical-only models, with a 10% derate on them, and on ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Random-ID throughput | at least 4.0 updates a cycle | 4.000 | bench `workload` on RTL, `runs/2026-12-22-bench.rst` |
| One hot count | at least 1.0 update a cycle | 0.917 while 300 candidates of its own sub-bank are rechecked, because the sub-bank's issue stage takes each recheck ahead of its queue head (miss); 1.000 once the rechecks have stopped, 0.992 to 1.000 while rechecks spread over every sub-bank | bench `workload` on RTL, seeds 1 to 4 and 13 (`tb/README.rst`, Known misses) |
| Recheck round trip | at most 9 cycles | 7 | bench `workload` on RTL (`RECHECK_MAX`) |
| Throughput and round trip on netlists | as above | met on both partitions' final netlists (the bench's workload inside `gatesim`, every start) | whole runs, `runs/2026-12-22-signoff.rst` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 96.7%, 90% | `signoff run --only mutants` |
| Mutants caught, bank | 85%, 70% | 90%, 100% | bank whole run, `runs/2026-12-22-signoff.rst` |
| Mutants caught, sweep | 85%, 70% | 90%, 80% | sweep whole run, `runs/2026-12-22-signoff.rst` |
| RTL coverage | 90% of lines and branches | met at the top, bank and sweep | `signoff run --only coverage` (top), whole runs (partitions) |
| Bank setup slack, placed | within 5% of the period (-59 ps) | +156.1 ps | `runs/2026-12-22-placement.rst` |
| Sweep setup slack, placed | -59 ps | +237.8 ps | `runs/2026-12-22-placement.rst` |
| Top setup slack, placed | -59 ps | +55.7 ps | `runs/2026-12-22-placement.rst` |
| Bank cells | about 23,000 | 22,866 synthesized, 22,243 placed | `runs/2026-12-22-placement.rst` |
| Sweep cells | about 19,000 | 20,139 synthesized, 19,676 placed | `runs/2026-12-22-placement.rst` |
| Top cells of its own | about 12,000 | 15,630 placed | `runs/2026-12-22-placement.rst` |
| SLVT share | at most 28% at every level | bank 5.4%, sweep 6.7%, top 0% (final databases) | `make slvt-check CHECK_STAGE=final`, `runs/2026-12-25-tenth-top.rst` |
| Starting utilization | bank 54%, sweep 52% | 54.3%, 52.2% placed | `make floorplan-check` |
| Channels between partitions | at most 12 um | widest 11.2 um | `make floorplan-check` |
| Static IR drop | 1.0% per partition, 2.0% top, 3% summed | bank 0.676%, sweep 0.296% (ninth build); top's own cells VDD 2.355%, VSS 11.538% (miss, from the check's one-point partition loads) | partitions' whole runs of the ninth build, `runs/2026-12-25-ninth-build.rst`; `make ir-levels` on the tenth top's whole run, `runs/2026-12-25-tenth-top.rst` |
| Flat timing across both levels | met in every instance | func SS setup +25.5 ps, func hold +15.2 ps (SS) and +9.8 ps (FF), shift SS/FF hold +37.3/+12.0 ps (pass) | `make flat-timing` on the tenth top, `runs/2026-12-25-tenth-top.rst` |
| Port budgets | frozen, and covering flat timing | frozen at 21919f4; 5 of 22 groups not covered by the tenth top with outputs read by edge, worst the sweep's `fre` input by 24.7 ps (miss) | `make budget-freeze-check`, `make budget-check` on the tenth top, `runs/2026-12-25-tenth-top.rst` |
| Single rebudget | once, from the first flat timing with extracted parasitics across both levels, then frozen | set twice: from the sixth top's flat timing (e546caa) and again from the seventh's (ff0330e, with the shift mode's minimums at 21919f4), because the sixth's hold figures had been counted from a reference that the constraints do not use; frozen at 21919f4 (miss) | `doc/budgets.rst` |
| Partition setup, both modes, SS, extracted | not negative | bank +62.2 ps, sweep +80.8 ps | ninth build's whole runs, `runs/2026-12-25-ninth-build.rst` |
| Partition hold, both modes, FF, extracted | not negative | bank +8.0 ps, sweep +12.0 ps | ninth build's whole runs, `runs/2026-12-25-ninth-build.rst` |
| Port skew at port registers | 5% of the period or 30 ps | bank 22.8 ps, sweep 14.7 ps | ninth build's whole runs (`clocks`), `runs/2026-12-25-ninth-build.rst` |
| Top setup and hold, extracted | not negative | setup +14.7 ps (SS), hold +9.8 ps (FF; partitions by their views) | tenth top's whole runs (the second: SIGNOFF OPEN), `runs/2026-12-25-tenth-top.rst` |
| Top port skew | 5% of the period | 34.4 ps | tenth top's whole run |
| Top clock-pin slew, TT | at most 60 ps | 28.8 ps | tenth top's whole run |
| Top slew, SS | at most 0.32 ns | no pin over on the tenth top (the eighth's one pin, `_20347_/Y` 0.3338 ns, is gone) | tenth top's whole run, `runs/2026-12-25-tenth-top.rst` |
| Mutants caught, top (whole run) | 85%, 70% | 96.7%, 90%; the three survivors cannot be seen at the ports (`tb/README.rst`) | top's first whole run; passed again in the second, the fourth, the fifth, the sixth, the seventh and the tenth |
| Throughput and round trip on the top's netlist | as above | met on the final netlist, every start | every top whole run (`gatesim`), the tenth top's last |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the design review table |
| `rtl/` | the SystemVerilog of all three levels, one module per file |
| `models/` | behavioural models of the three SRAM macros with the Liberty's pins |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the reclamation protocol and the sub-bank pipeline |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/`, `tests/cases/` | the project's own checks and their deliberate faults |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The project needs the machine's EDA tools where they are installed:
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off and which the project does not contain. `make model` needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command) |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at every level |
| `make bank-place`, `sweep-place`, `top-place` | a level through detailed placement |
| `make floorplan-check` | the placed levels against the floorplan and scan targets |
| `make slvt-check`, `xprop-check`, `scan-check` | SLVT share, four-state reset run, scan shift through every chain |
| `make floorplan-fault`, `slvt-fault`, `xprop-fault`, `scan-fault` | each check on its deliberate fault, which it must fail |
| `make early` | `signoff run --early` on every placed level |
| `make bank-route`, `sweep-route` | a partition through clock tree, routing and fill to its final database |
| `make bank-gds`, `sweep-gds`, `bank-views`, `sweep-views` | the partition's GDS, and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, pin order) |
| `make bank-signoff`, `sweep-signoff` | the whole `signoff run` of a partition |
| `make top-route`, `top-gds`, `top-views` | the top on the routed partitions' views, through clock tree, routing and fill, its GDS with the partitions' and its hand-off views |
| `make top-bumps` | rewrites `signoff/rce_top.bumps.toml`, the bump feed points of the top's IR check, from its power grid |
| `make flat-timing` | flat timing of the top with all five partitions, both modes, SS and FF, each instance's SPEF read by path |
| `make budget-check` | the partitions' port budgets (their functional SDCs) against the delays that flat timing used, per group of ports, on the constraints' reference (run `make flat-timing` first) |
| `make ir-levels` | the static IR drop of each level from its sign-off report, the top's read over its own cells from the run's voltage map, and the top's plus each partition's (stands in for the top's `ir` check) |
| `make wells-check` | every n-well of the top's GDS holds a tap at some level of the hierarchy (stands in for the top's `lvs` wells item) |
| `make budget-views` | partition views whose port arcs are made from the frozen budgets; `make top-grt TOP_VIEW_BASIS=budget TOP_BUILD=build/rce_top_budget` builds a top that is timed on them (`doc/budgets.rst`, 'Timing the top against its shares') |
| `make budget-freeze-check` | the partitions' constraints against the frozen port budgets (`constraints/port_budgets.frozen`) |
| `make flat-timing-fault`, `budget-check-fault`, `budget-freeze-fault`, `budget-views-fault`, `budget-views-input-fault`, `ir-levels-fault`, `wells-fault` | those checks on their deliberate faults |
| `make signoff` | every level from the committed files to GDS and views, the whole `signoff run` of each, then every own check on the routed databases, going on past a failing one and failing at the end (`RECORD=--record` adds the runs to `runs/signoff.csv`) |
| `make eco-source`, `eco-synth` | the ECO's copy of the sources with `eco/reset_gate.patch` applied, and its synthesis netlist |
| `make eco-route`, `eco-gds`, `eco-views` | the ECO on the top's routed database (`eco/rce_top_eco.tcl`, then the top's final stage), its GDS and hand-off views |
| `make eco-bench` | `signoff run --only lock,design,bench,coverage,mutants` of the ECO's configuration, on the patched sources |
| `make eco-test-fault` | the ECO's directed reset test on the frozen RTL, which it must fail |
| `make model` | both Murphi models, outside CI |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; it is never committed.

Sign-off measures skew and insertion delay at the port registers (check
`clocks`) and the throughput on the netlists (the bench's workload run inside
`gatesim`), so the project has no script of its own for either.
