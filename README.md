# Nechako-RCE

Nechako-RCE is the next-hop reference-count and reclamation engine of one
forwarding slice of a router ASIC. It counts the routes that reference each of
16,384 next-hop objects and returns an object's ID once its count has reached
zero and every packet that might still hold its pointer has left the
forwarding pipeline. It is built in ASAP7 at 850 MHz as a top level with four
hardened bank partitions and a sweep partition, 35 SRAM macros and about
124,000 cells as placed.

![The top level after placement: four banks in the corners, the top's logic and the sweep in the spine](runs/rce_top_placed.png)

**Status: not signed off.** The RTL is frozen at commit c77ee73, and the
shipped top is the frozen top with two ECOs (`eco/`, `doc/plan.rst`, RTL
freeze). The first gates `cmd_ready` and `free_valid` with the synchronized
core reset, so that neither port takes a transfer at the first `clk` edge
of a core reset, and bounds the register read data to half a core period
into its `hclk` synchronizer. The second holds `ahb_hreadyout` high while
`hresetn` is low, as AHB-Lite asks, from the pin itself. Their RTL and test
changes are `eco/reset_gate.patch` and `eco/hreadyout_gate.patch`, which
`make` applies in order to a copy of the sources. The function checks pass
on that copy (`make eco2-bench`: bench, coverage and mutants), and each
ECO's directed test fails on the RTL before it (`make eco-test-fault`,
`make eco2-test-fault`).

The top's figures below come from the eleventh build and its two ECOs, on
a machine since replaced (`runs/2026-12-26-eleventh-build.rst`). The
twelfth build, `make signoff` from an empty build folder on the new machine
with the final stage's ECO round mended (`runs/2026-12-27-twelfth-build.rst`),
repeated both partitions and the top up to its route stage with the
eleventh's figures. Its final stage ran both ECO rounds with the repair
after the driver swaps, where the eleventh's had stopped (EST-0104), and
ended at setup +15.8 ps (SS), hold +8.5 ps (FF); the frozen top's whole
run ends SIGNOFF OPEN on its pending rows (`ir`, `lvs`, `goals`; setup
+15.9 ps, hold +7.4 ps), and the first ECO's final stage needed no round
(+13.8 ps). The second ECO's final-stage round, its GDS, views and whole
run, and the own checks had not run when the session's work stopped, so
`make signoff` has still never run to its end. Both partitions end SIGNOFF
PASS in both builds (bank setup +62.2 ps, hold +8.0 ps; sweep +80.8 ps,
+12.0 ps). In
the eleventh build the frozen
top was routed again on the same committed inputs, the first ECO was laid
out on its final database (`runs/2026-12-26-eco.rst`), and the second on
the first's (`runs/2026-12-26-eco2.rst`): a NAND of the register's inverted
output and the buffered `hresetn` takes the place of the inverter ahead of
the port's output buffer. The shipped top ends at setup +12.3 ps (SS), hold
+8.4 ps (FF) and +15.9 ps (SS), with no pin over the slew limit. Its whole
run (`signoff/rce_top_eco2.toml`) ends SIGNOFF OPEN: every group passes,
`frozen` included (1 cell added, 1 removed, none moved), except `ir` and
`lvs` on their `tool:` rows, `rtl` on its `tool:` row and `goals` on the
hot-count miss (setup +11.7 ps, hold +7.3 ps, port skew 33.7 ps). Flat
timing across both levels passes in both modes and at both corners, and
the own checks pass except `budget-check` and `ir-levels` (below).
`.ci/run` passed at cceaa45 in a fresh clone (57 minutes, beside the
twelfth build's runs); the later commits change documents only.

What stays open: `signoff/pending` lists each miss with its figure. Three
checks of the `signoff` command cannot serve this design as it stands
(`tool:` rows): `ir` puts each partition's power on one node at its centre,
`lvs` counts only the top cell's own taps for its n-wells, and `rtl` fails
registers whose logic the second ECO did not touch once `ahb_hreadyout` is
no longer a register's copy (it passes on the first ECO's top). `make
ir-levels`, `make wells-check` and `make eco2-rtl-delta` stand in for them.
On the shipped top the first fails on the same one-node loads, and the other
two pass; `equiv` passes as well. The port budgets, frozen at commit 21919f4,
were set twice rather than once, and the shipped top is over its share on 5
of the 22 groups (`doc/budgets.rst`, `runs/2026-12-26-eco2.rst`). One count
updated every cycle reaches 0.917 updates a cycle while the candidates of
its own sub-bank are rechecked, against a target of 1.0 (`tb/README.rst`,
Known misses). Figures name their run.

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
| SLVT share | at most 28% at every level | bank 5.4%, sweep 6.7%, top 0% (final databases, shipped top) | `make slvt-check CHECK_STAGE=final CHECK_TOP=rce_top_eco2`, `runs/2026-12-26-eco2.rst` |
| Starting utilization | bank 54%, sweep 52% | 54.3%, 52.2% placed | `make floorplan-check` |
| Channels between partitions | at most 12 um | widest 11.2 um | `make floorplan-check` |
| Static IR drop | 1.0% per partition, 2.0% top, 3% summed | bank 0.676%, sweep 0.296% (ninth build); top's own cells VDD 2.329%, VSS 11.440% (miss, from the check's one-point partition loads) | partitions' whole runs of the ninth build, `runs/2026-12-25-ninth-build.rst`; `make ir-levels` on the shipped top's whole run, `runs/2026-12-26-eco2.rst` |
| Flat timing across both levels | met in every instance | func SS setup +22.3 ps, func hold +15.9 ps (SS) and +7.3 ps (FF), shift SS/FF hold +37.5/+12.0 ps (pass) | `make flat-timing` on the shipped top, `runs/2026-12-26-eco2.rst` |
| Port budgets | frozen, and covering flat timing | frozen at 21919f4; 5 of 22 groups not covered by the shipped top with outputs read by edge, worst the sweep's `fre` input by 27.9 ps (miss) | `make budget-freeze-check`, `make budget-check` on the shipped top, `runs/2026-12-26-eco2.rst` |
| Single rebudget | once, from the first flat timing with extracted parasitics across both levels, then frozen | set twice: from the sixth top's flat timing (e546caa) and again from the seventh's (ff0330e, with the shift mode's minimums at 21919f4), because the sixth's hold figures had been counted from a reference that the constraints do not use; frozen at 21919f4 (miss) | `doc/budgets.rst` |
| Partition setup, both modes, SS, extracted | not negative | bank +62.2 ps, sweep +80.8 ps | ninth and eleventh builds' whole runs, `runs/2026-12-26-eleventh-build.rst` |
| Partition hold, both modes, FF, extracted | not negative | bank +8.0 ps, sweep +12.0 ps | ninth and eleventh builds' whole runs, `runs/2026-12-26-eleventh-build.rst` |
| Port skew at port registers | 5% of the period or 30 ps | bank 22.8 ps, sweep 14.7 ps | ninth build's whole runs (`clocks`), `runs/2026-12-25-ninth-build.rst` |
| Top setup and hold, extracted | not negative | setup +11.7 ps (SS), hold +7.3 ps (FF; partitions by their views) | shipped top's whole run, `runs/2026-12-26-eco2.rst` |
| Final netlist against the RTL | proved equal | `equiv` passes (against the ECO's synthesis); `rtl` fails on a `tool:` row, and `make eco2-rtl-delta` passes (13,111 points equal to the first ECO's RTL, whose top passes `rtl`, and the port's function) | shipped top's whole run, first ECO top's `rtl` run again, `runs/2026-12-26-eco2.rst` |
| Top port skew | 5% of the period | 33.7 ps | shipped top's whole run |
| Top clock-pin slew, TT | at most 60 ps | 29.1 ps | shipped top's whole run |
| Top slew, SS | at most 0.32 ns | no pin over on the shipped top (worst 313.4 ps, `_14645_`) | shipped top's whole run, `runs/2026-12-26-eco2.rst` |
| Mutants caught, top (whole run) | 85%, 70% | 96.7%, 90%; the three survivors cannot be seen at the ports (`tb/README.rst`) | top's first whole run; passed again in the second, the fourth, the fifth, the sixth, the seventh, the tenth and both ECO tops' |
| Throughput and round trip on the top's netlist | as above | met on the final netlist, every start | every top whole run (`gatesim`), the shipped top's last |
| No transfer while in reset | no port takes a transfer while the logic behind it is in reset | met on the patched RTL and on the shipped top's final netlist: six core resets with `rst_n` falling 100 to 500 ps after an edge, a command offered and a free wanted, transfer neither at the next edge (the frozen RTL takes both); `ahb_hreadyout` is high at every `hclk` edge with `hresetn` low in twelve fabric resets dropped during core register reads (the first ECO's RTL leaves it low at the first edge). On the shipped top's routed wires at SS the core reset reaches the gates with +137.1 ps (`cmd_ready`) and +165.4 ps (`free_valid`) of setup slack, and `hresetn` reaches `ahb_hreadyout` in 158.0 ps against the 1250 ps that its reset bound leaves | `make eco2-bench` (`core_reset`, `fabric_reset`), `make eco-test-fault`, `make eco2-test-fault`, the shipped top's whole run (`gatesim`, `equiv`), `runs/2026-12-26-eco.rst`, `runs/2026-12-26-eco2.rst` |
| Register read data ahead of its acknowledge | every bit at the synchronizer before the acknowledge | bounded to 588 ps (half a core period) from its own clock pin, functional mode; the shipped top's worst is 100.6 ps at SS on the routed wires (slack +454.6 ps), and its whole run and flat timing time the bound | `eco/rce_top.func.sdc`, `runs/2026-12-26-eco2.rst` |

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
| `make signoff` | every level from the committed files to GDS and views, the whole `signoff run` of each once it is built (beside the next level's build, so that a level that stops leaves those before it signed off), then every own check on the routed databases, going on past a failing one; it ends `OWN CHECKS PASS`, `OPEN` (exit 0: the only failures are `budget-check` and `ir-levels`, each with its own FAIL verdict, while `signoff/pending` lists `port_budgets` and `ir_levels`) or `FAIL` (`RECORD=--record` adds the runs to `runs/signoff.csv`) |
| `make eco-source`, `eco-synth`, `eco2-source`, `eco2-synth` | each ECO's copy of the sources with its patches applied in order (`eco/reset_gate.patch`, then `eco/hreadyout_gate.patch`), and its synthesis netlist |
| `make eco-route`, `eco-gds`, `eco-views` | the first ECO on the top's routed database (`eco/rce_top_eco.tcl`, then the top's final stage), its GDS and hand-off views |
| `make eco2-route`, `eco2-gds`, `eco2-views` | the second ECO on the first's routed database (`eco/rce_top_eco2.tcl`, then the top's final stage), its GDS and hand-off views; this is the shipped top |
| `make eco-bench`, `eco2-bench` | `signoff run --only lock,design,bench,coverage,mutants` of each ECO's configuration, on its patched sources |
| `make eco-test-fault`, `eco2-test-fault` | each ECO's directed reset test on the RTL before it, which it must fail |
| `make eco2-rtl-delta`, `eco2-rtl-delta-fault` | the second ECO's RTL against the first's: every point but `ahb_hreadyout` proved equal, and that port proved to be the slave's register or NOT `hresetn` (stands in for the shipped top's `rtl` check); and the check on its two deliberate faults |
| `make model` | both Murphi models, outside CI |

The top's own checks (`floorplan-check` to `ir-levels`) judge the frozen
top by default; `make signoff` runs them on the shipped top, with
`CHECK_TOP=rce_top_eco2 FLAT_SDC_DIR=build/rce_top_eco2
XPROP_RTL=build/rce_top_eco2/source/rtl` on make's command line.

The first ECO's GDS, views and bench run (`make eco-gds`, `eco-views`,
`eco-bench`) and its top's whole run (`signoff/rce_top_eco.toml`) judge that
top alone, which the second ECO starts from, and are outside CI and `make
signoff`; its whole run last ran at commit 0315e6f (`runs/2026-12-26-eco.rst`).

Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder; it is never committed.

Sign-off measures skew and insertion delay at the port registers (check
`clocks`) and the throughput on the netlists (the bench's workload run inside
`gatesim`), so the project has no script of its own for either.
