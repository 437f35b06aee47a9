# kaslo-sqe: NVMe CMB submission-queue engine

The engine takes NVMe submission-queue entries and PRP lists that the host
writes into the controller memory buffer, walks the lists, cuts every
transfer into 4 KB segments and dispatches segment descriptors, out of order
across commands, to the back-end command queues of an automotive SSD
controller. It is `sqe_top` with eight hardened `sqe_slice` partitions
(`u_slice0` to `u_slice7`), each with eight `fakeram_256x64` CMB macros, on
ASAP7 at 900 MHz at SS with a 5% aging derate on top of 5% OCV.

![routed top](runs/sqe_top-routed.png)

The routed top (top-route-3) from its GDS: eight slices in two rows, the spine between them. The routed slice (slice-route-2) is in `runs/sqe_slice-routed.png`.

**Status: not signed off.** Both levels are placed, clock-tree built,
routed with no router violation, streamed to GDS, and each has had a
whole run of the sign-off command. The figures below come from the RTL of
commit cebfc31 (RTL freeze) and the flow of commit 0f7dbca, built from a
clean build folder and run on 2026-12-22; the records are in `runs/`.

- Slice (`signoff run signoff/sqe_slice.toml`, whole run): setup +8.4 ps
  and hold +11.6 ps at sign-off; routing, LVS, DRC, equivalence, RTL,
  crossings, power, IR, gatesim, bench, coverage and mutants pass. Open:
  5 pins over the 100 ps transition limit at SS (worst 107.9 ps), the
  `scan_in[1]` port without a buffer, and 2 register clock pins at
  83.4 ps against 60 ps at TT.
- Top (`signoff run signoff/sqe_top.toml`, whole run): setup +18.1 ps
  and met at every corner; routing, DRC, LVS, clocks, power, IR, gatesim,
  crossings, bench, coverage and mutants pass. Open: 183 pins over the
  transition limit at SS (worst 134.6 ps), hold in shift mode from
  `ring_rst_n` to its synchronizer (-20.0 ps at FF), and the levels
  check, which needs a passing run of the slice.
- The ECO stage would repair most of the slews and the slice's slow
  clock leaf, but its incremental detailed route stops at both levels on
  a pin without an access point (DRT-1231), so each level's routed
  database is its final one. A full route of the top's ECO from the kept
  guides (top-eco-2) left no router violation and cut the slews at SS
  from 183 to 38, but missed setup by 7.8 ps and shift-mode hold by
  25.6 ps on the new route; the flow has that route switched off.

Every failing item is listed in `signoff/pending` with its figure.

## Targets

| target | bound | measured | run |
|---|---|---|---|
| core clock, setup at SS with aging and OCV | 1.111 ns, WNS >= 0 | slice +8.4 ps, top +18.1 ps, routed and extracted | sign-off runs of 2026-12-22, `runs/signoff.rst` |
| hold at SS and FF | >= 0 | slice +11.6 ps; top -20.0 ps at FF in shift mode, one endpoint (`ring_rst_n` to its synchronizer), met in func | same runs |
| clock uncertainty | 33 ps setup, 8 ps hold | in every SDC, `sdc` check passes at both levels | same runs |
| max transition | 100 ps data, 60 ps clock | slice 5 pins over at SS (worst 107.9 ps) and 2 clock pins at 83.4 ps at TT; top 183 pins over at SS (worst 134.6 ps), clocks pass | same runs |
| clock skew at ports, insertion | ports near the mean arrival | `clocks` check: skew passes at both levels; slice registers at 213.9 / 239.9 / 289.1 ps, top registers at 412.9 / 442.9 / 500.3 ps (min / mean / max, SS) | same runs, `make clock-report-slice`, `make clock-report-top` |
| SLVT share | at most 35% of cells | slice 8.0% (54,891 cells), top 5.6% | own script `slvt_share` on the final netlists |
| scan chains | every flop in a chain, chains shift intact | slice: 2 chains, 6,884 flops; top: 8 chains through the slices, 62,665 flops; all shift intact | own script `scan_shift_sim` |
| flat timing across the hierarchy | WNS >= 0, every mode, SS and FF | setup +7.5 ps (func, SS); hold -17.6 ps (shift, FF, `ring_rst_n` into its synchronizer), +10.2 ps in func; 2,883 drivers without parasitics in the flat session | own script `flat_timing` |
| doorbell to first descriptor | at most 11 cycles | 11 | bench `workload` |
| ingress acceptance | 1000 per 1000 cycles | 1000 | bench `workload` |
| descriptor link use | at least 990 per 1000 cycles | 1000 | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels | sign-off runs and CI |
| coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 99.3% and 98.4% | sign-off runs and CI |
| static IR drop | 0.5% slice, 1.5% top, fed at the via stacks and the bump array | passes at both levels (slice fed at 378 VDD and 351 VSS via stacks, top at its 84 bumps a rail) | same runs |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no segment below outside via stacks | slice: 294 shapes outside M5-M6 (309 trunk nets); top: 364 outside M6-M7 (189 trunk nets); the report fails its bad case as it must | `make trunk-report` |
| slice size (estimate) | 27,000 cells | 47,261 at CONTEXTS = 4 after synthesis, 54,891 logic cells routed | `make slice-synth` |
| top size (estimate) | 16,000 cells | 25,287 after synthesis | `make top-synth` |
| sign-off | SIGNOFF PASS at both levels | not reached: both whole runs end with open items | `make signoff`, `runs/signoff.rst` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the reference model, the two Murphi models, the full RTL at
size with `CONTEXTS = 4` (48,281 cells at 4, 57,715 at 8 and 66,995 at 12
on the RTL of the first count), the self-checking bench (12 runs, all
passing, and a twelve-context build of three of them) with mutants and
coverage in CI at both levels, the constraints for both modes with the
automotive derivation, both levels routed with no router violation and
streamed to GDS, and a whole sign-off run at each level.

RTL freeze: the RTL is frozen at commit cebfc31. The routed runs called
for no RTL change; a later change needs a reason from a report, a review
finding or a failing test, named in its commit (`doc/verification.rst`,
section "RTL freeze").

Open, each listed in `signoff/pending`:

- The ECO stage's incremental detailed route stops at both levels on
  DRT-1231, a scan-enable pin of a flop that the ECO did not touch.
  Routing that pin's net again let the slice's route run, but it left
  233 violations that eight more passes did not reduce (slice-eco-3), so
  the stage keeps the routed database. Its repairs (slice: 3 slew
  buffers, 14 hold buffers, one clock buffer sized up; top: 117 cells
  added) are therefore not in the final layouts, and the slews and the
  slice's two slow clock pins above stand. The stage can route every net
  again from the kept guides where the incremental route stops
  (`eco_full_route`); on the top that applied the repair with no router
  violation (top-eco-2, 32 minutes of routing), and a partial sign-off
  run of it is in `runs/top-backend.rst`. It is switched off until the
  stage extracts and repairs once more after that route, and the slice's
  ECO has not been run that way.
- The slice's `scan_in[1]` port meets its first flop with no buffer.
- The top's shift-mode hold miss on `ring_rst_n`: the flow repairs hold
  under the func constraints, where that input's hold is a false path
  into its synchronizer, so no stage repairs it for shift mode.
- Clock trunks: the detailed router moves trunk segments off their
  layers (294 shapes in the slice, 364 at the top).
- Both levels are well over their size estimates with the context count at
  its minimum. Nothing was padded or cut.
- Weakness seen in the twelve-context bench: with a descriptor leaving
  every cycle, the release engine pauses in each cycle with an entry
  release, so a listed command's error descriptor waited up to about 200
  cycles (six at four contexts) and its queue's head stood still meanwhile.
  The specification sets no bound, so no check fails.
- Mutant survivor that no run catches: top mutant 104, a list read of
  lane 7 that also writes, which cannot change an output. The other seven
  survivors of the earlier runs are now caught (held in-flight slots, a
  late last lane, a release under a long release, claims behind entry
  fetches, a pointer into a held page and an abort past a page end).
- Run times on this machine (15 cores, stages at four threads and the
  router at eight): the slice's route stage took 61 minutes and the top's
  45; the slice's whole sign-off run 29 minutes, the top's 61 (most of it
  in DRC). By these stage times `make signoff` from a clean checkout
  takes about four hours.

## Use

You need the tools of the machine image: `signoff` (the project's sign-off
command, required), Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog
and Python 3. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make bench` | `signoff run signoff/sqe_top.toml --only design,bench` |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi protocol models (not in CI) |
| `make slice-place`, `make top-report` | the flow through placement |
| `make slice-final-views`, `make top-finish` | the flow through GDS (`mk/backend.mk`) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command at each level, then the own checks |
| `make own-checks` | four-state reset run, scan shift simulation, SLVT share, flat timing, and each check's bad input |
| `make clock-report-slice`, `make trunk-report` | clock tree figures and the clock-trunk layer report |

The test command is `make test`.

## Documents

The specification is in `doc/`: `interface.rst` (ports, registers, formats
and outcomes), `plan.rst` (structure and pipeline), `slice.rst` and
`top.rst` (microarchitecture), `floorplan.rst` (outlines, grids, supply
sources, scan chains and the flow's stages), `clocking.rst`,
`constraints.rst` (budgets and exceptions), `models.rst`,
`verification.rst` (bench, coverage and the RTL freeze), `own_checks.rst`
and `design_review.rst`. Run records are in `runs/`, starting at
`runs/runs.rst`.
