# kaslo-sqe: NVMe CMB submission-queue engine

The engine takes NVMe submission-queue entries and PRP lists that the host
writes into the controller memory buffer, walks the lists, cuts every
transfer into 4 KB segments and dispatches segment descriptors, out of order
across commands, to the back-end command queues of an automotive SSD
controller. It is `sqe_top` with eight hardened `sqe_slice` partitions
(`u_slice0` to `u_slice7`), each with eight `fakeram_256x64` CMB macros, on
ASAP7 at 900 MHz at SS with a 5% aging derate on top of 5% OCV.

![routed top](runs/sqe_top-routed.png)

The routed top (top-eco-5) from its GDS: eight slices in two rows, the spine between them. The routed slice (slice-eco-7) is in `runs/sqe_slice-routed.png`.

**Latest: one `make signoff` in a clean checkout of commit 281f8a8 gave SIGNOFF PASS
for `sqe_slice` (setup +7.9 ps, hold +12.0 ps) and `sqe_top` (setup +16.5 ps, hold
+12.1 ps), and every own check passed, the clock-trunk layer report included (0 shapes
off their layers at both levels); the top's DRC with `--seed 3` passed on 436 windows.
Record: `runs/closure-5.rst`. `signoff/pending` is empty and removed. The `--record`
and `--release` runs on these finals were not made; the table below still gives the
figures of release 1.0.**

**Status: release 1.0, commit 9b2c221. Both levels are signed off (SIGNOFF PASS in the
release runs); one own hand-over check, the clock-trunk layers, is open.** The RTL is frozen at
commit cebfc31. The finals come from the flow of commit e08db09, built on
2026-12-23 in one build folder: the stages whose inputs that commit
changed were run again (the slice from its ECO, the top from its tree:
slice-eco-7, top-cts-6, top-route-6, top-eco-5), on the synthesis,
placements and slice route of the build of commit 5be3ef6 from an empty
folder the same day. The records are in `runs/`, these runs in
`runs/closure-3.rst`.

- Slice (`signoff run signoff/sqe_slice.toml`, whole run, `--record`):
  **SIGNOFF PASS**, 28 checks passed: setup +6.7 ps, hold +12.0 ps, 0 data
  pins over 100 ps, clock pins 36.7 ps at TT, ir 0.32%/0.37%, DRC 0 on 45
  windows, LVS, routing, equivalence, gatesim, coverage and mutants. The
  release run (`--release`) gives **SIGNOFF PASS**, 29 checks passed, and
  the DRC check alone with `--seed 2` and `--seed 3` passes on two more
  draws of 45 windows.
- Top (`signoff run signoff/sqe_top.toml`, whole run, `--record`): every
  check item passed: setup +15.5 ps, hold +12.1 ps in both modes at SS,
  TT and FF, 0 data pins over 100 ps (98.3 ps worst), clocks, ir
  1.12%/1.11%, DRC 0 on 436 windows, LVS, levels, goals, mutants and
  coverage. Its verdict was SIGNOFF FAIL only because the pending rows
  `sqe_top:slack` and `sqe_top:electrical` had nothing left under them;
  they are removed. The release run (`--release`), judging the same
  databases with its figures compared with that record, gives **SIGNOFF
  PASS**, 30 checks passed.
- Own checks on the same finals: the clock report passes at both levels
  (56.3 and 55.1 ps at SS); flat timing passes in both modes at SS and FF
  (+5.8 ps setup, +12.0 ps hold, every loaded net annotated); scan shift,
  four-state reset and the SLVT share pass; every bad input fails as it
  must. The clock-trunk layer report fails: 40 shapes in the slice and 41
  at the top, all on trunks that the ECO touched (see below).

`signoff/pending` lists the open item with its figure and cause.

Since release 1.0 (`runs/closure-4.rst`): the ECO has a trunk pass that takes the signal wires out of the corridors
of the trunks that the func pass took off their layers, routes those
trunks alone on their layers, and routes the signal nets again. A trial on
the slice's func pass put all four trunks on M5-M6 and routed the 563
displaced nets again with no router violation (trunk report PASS, 0
shapes). The moved group-15 tracker trunk took the slice's func setup
from +6.49 to -3.42 ps in the flow's own timing, and the trim pass now
repairs setup on a miss: its trial gave +7.89 ps with two cells resized,
and the shift pass after it kept +7.89 ps with the trunks still on their
layers. Neither pass has run at the top. `make signoff` now runs the slice's
sign-off beside the top's ECO. A build from an empty folder ran through
both routes and the slice's func pass, which came out as before; its later
stages and the sign-off runs were not run. The figures below are still
those of release 1.0.

## Targets

Figures from the runs of 2026-12-23 on commit e08db09 (sign-off runs and
own checks on its finals); records in `runs/closure-3.rst`.

| target | bound | measured | run |
|---|---|---|---|
| core clock, setup at SS with aging and OCV | 1.111 ns, WNS >= 0 | slice +6.7 ps; top +15.5 ps (`hw_data[236]` into `u_ingress.capture_data[236]`) | slice-eco-7, top-eco-5 sign-off runs |
| hold at SS, TT and FF, both modes | >= 0 | slice +12.0 ps; top +12.1 ps | same runs |
| clock uncertainty | 33 ps setup, 8 ps hold | in every SDC, `sdc` check passes at both levels | same runs |
| data transition | 100 ps | 0 pins over at both levels (slice 96.1 ps, top 98.3 ps worst at SS) | same runs |
| clock transition at SS | 60 ps | slice 56.3 ps, top 55.1 ps worst; 0 nets over | `make clock-report-slice`, `make clock-report-top` |
| clock skew at ports, insertion | ports near the mean arrival | `clocks` check passes at both levels (top port registers within 46.0 ps of the mean, 55.6 ps allowed) | sign-off runs |
| port buffers | every port buffered | pass at both levels | sign-off runs |
| static IR drop | 0.5% slice, 1.5% top | slice 0.32% VDD, 0.37% VSS; top 1.12% VDD, 1.11% VSS with the slices' power | sign-off runs |
| DRC | no violation on the drawn windows | 0 at both levels (slice 45 of 225 windows in each of three draws; top 436 of 2,178 windows in each of two draws, the whole run's and `--seed 2`) | sign-off runs, `--seed` runs |
| outline | slice at most 20,944 um2, top at most 217,100 um2 | slice 20,943.9 um2 (144.72 um square), top 217,035 um2 | sign-off runs (`goals`) |
| SLVT share | at most 35% of cells | slice 8.2%, top 5.8% | own script `slvt_share` on the final netlists |
| scan chains | every flop in a chain, chains shift intact | slice: 2 chains, 6,884 flops; top: 8 chains through the slices, 62,665 flops; all shift intact | own script `scan_shift_sim` |
| four-state reset | no unknown control output after reset | 0 unknown samples of 4,068 | own script `four_state_reset` |
| flat timing across the hierarchy | WNS >= 0, both modes, SS and FF; every loaded net annotated | setup +5.8 ps (func, SS), hold +12.0 ps (FF); 0 loaded nets without parasitics, 2,806 unloaded outputs counted apart | own script `flat_timing` |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no segment below outside via stacks | slice 40 shapes, top 41, all on trunks that the ECO rerouted; the route stage leaves 0 at both | `make trunk-report` |
| doorbell to first descriptor | at most 11 cycles | 11 | bench `workload` |
| ingress acceptance | 1000 per 1000 cycles | 1000 | bench `workload` |
| descriptor link use | at least 990 per 1000 cycles | 1000 | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 100% and 95% | sign-off runs |
| coverage | 90% of lines and branches | slice 99.3% lines, 98.4% branches; top 99.4% lines, 98.8% branches | sign-off runs |
| size | estimate 27,000 cells a slice, 16,000 for the top, 232,000 in all | 47,261 a slice at `CONTEXTS = 4`, 25,287 for the top, 403,375 in all with 64 macros | `scripts/cells_by_unit`, design plan section "Size by unit" |
| sign-off | SIGNOFF PASS at both levels | slice PASS (whole and release runs); top PASS (release run, 30 checks; its whole run failed only on two stale pending rows) | `make signoff`, `runs/closure-3.rst` |

The requirements estimated 27,000 cells a slice and 16,000 for the top,
232,000 in all. Synthesis of the frozen RTL gives 47,261 cells a slice at
`CONTEXTS = 4`, its lowest value (1.75 times the estimate), and 25,287 for
the top (1.58 times), so the engine holds 8 x 47,261 + 25,287 = 403,375
cells with 64 `fakeram_256x64` macros. Nothing was padded or cut. The
design plan, section "Size by unit", gives the cells by unit, generated by
`scripts/cells_by_unit` from the synthesized netlists. The slot tracker
holds about half of the slice, and the merge trees and the ingress hold
94% of the top.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the reference model, the two Murphi models, the full RTL at
size with `CONTEXTS = 4` (48,281 cells at 4, 57,715 at 8 and 66,995 at 12
on the RTL of the first count), the self-checking bench (12 runs, all
passing, and a twelve-context build of three of them) with mutants and
coverage in CI at both levels, the constraints for both modes with the
automotive derivation, both levels routed, streamed to GDS and passing
every check of the sign-off command, flat timing, the clock report at SS,
and the hand-off targets of `make handoff` with `doc/integration.rst`.

RTL freeze: the RTL is frozen at commit cebfc31. The routed runs called
for no RTL change; a later change needs a reason from a report, a review
finding or a failing test, named in its commit (`doc/verification.rst`,
section "RTL freeze").

Landed in these runs: a trim pass in the ECO that steps delay cells down
on paths under 20 ps of setup where hold keeps its 12 ps margin at FF and
SS, each under its own derates (the top's host-write inputs from -28.1 ps
extracted after the func pass to +15.5 ps at sign-off); a smaller hold
margin (8 ps) in the top's shift pass; driver sizing first, output ports
counted on both edges, and a repeater halfway on long slow nets (the top's
5 slow pins to none); a buffer of its own at the head of each column's
trunk run at the top (the spine's 74.3 ps to 55.1 ps worst).

Open, listed in `signoff/pending` with its figure:

- Clock-trunk layers (own hand-over check): the route stage leaves no
  trunk shape off its layers at either level, but the ECO's func pass
  routes the trunks that it touches together with every other net. In the
  slice, the two clock nets that it splits for slew and two of their split
  nets hold 40 shapes on M2 to M4; at the top, the nets around two trunk
  buffers that it sized up for slew hold 41. Three attempts: routing the
  trunks first in the route stage and holding the untouched trunks in the
  ECO closed the route stage's part; a trunk pass that held every other
  net left 41 violations on M5 and M6 and was stopped; the trunk pass that
  clears the trunks' corridors first is in the flow, and its trial on the
  slice left 0 shapes off M5-M6 and no router violation, and the trim
  pass's new setup repair took the setup that it cost back to +7.89 ps
  in the flow's own timing (`runs/closure-4.rst`). It has not run at
  the top, through the slice's shift pass and sign-off, or in a whole
  build.
- Weakness seen in the twelve-context bench: with a descriptor leaving
  every cycle, the release engine pauses in each cycle with an entry
  release, so a listed command's error descriptor waited up to about 200
  cycles (six at four contexts) and its queue's head stood still meanwhile.
  The specification sets no bound, so no check fails.
- Mutant survivor: top mutant 104 (control), `bank_read` stuck at 0 in
  the write pin of one CMB lane's macro (`rtl/sqe_cmb_bank.sv`, line 177,
  slice 3, bank 1, lane 3), so that a list read of that lane also writes
  the waiting write's data over the word just read. The read returns the
  old word, and the engine reads a list word only while its lane-written
  bit is set, which only a host write sets and every release clears, so no
  output shows the overwritten word. The bench case `list_reuse` (lists
  read from that lane beside writes into both banks, and list pages used
  again with and without a new host write) passes on the design and does
  not kill it either. A monitor run on the unmutated RTL found no macro
  word read twice without a write between in any bench case. The mutants
  check counts 104 as a survivor and passes (control 19 of 20 caught).
- Release 1.0 (record `runs/release-1.0.rst`) was made from the stages'
  own targets and the sign-off command by hand, not from one `make
  signoff` in a clean checkout; `make handoff` built every view of both
  levels from its finals. The top's DRC was drawn on two samples of 436
  windows (`--seed 3` was not run at the top). A `make signoff` from an
  empty folder reached the slice's ECO func pass and was stopped there
  (`runs/closure-4.rst`).
- Run times from the build of `runs/closure-4.rst`: synthesis, both
  placements and the slice's tree 63 minutes; the slice's route stage 177 minutes beside
  the top's tree and route stages (42 and 145 minutes); the slice's ECO
  func pass 30 minutes. The earlier build took 78 and 71 minutes for the
  two routes, and the ECO chains with their finish 30 (slice) and 63
  (top) minutes; the sign-off runs take 24 to 43 minutes (slice) and 42
  to 45 (top). `make signoff` from an empty folder therefore takes six
  hours or more.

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
| `make clock-report-slice`, `make trunk-report` | clock tree figures with the 60 ps check at SS, and the clock-trunk layer report |
| `make handoff` | the hand-off views of both finished levels under `build/handoff/`, with a manifest |

The test command is `make test`.

## Documents

The specification is in `doc/`: `interface.rst` (ports, registers, formats
and outcomes), `plan.rst` (structure and pipeline), `slice.rst` and
`top.rst` (microarchitecture), `floorplan.rst` (outlines, grids, supply
sources, scan chains and the flow's stages), `clocking.rst`,
`constraints.rst` (budgets and exceptions), `models.rst`,
`verification.rst` (bench, coverage and the RTL freeze), `own_checks.rst`,
`design_review.rst` and `integration.rst` (for the chip integrator). Run records are in `runs/`, starting at
`runs/runs.rst`.
