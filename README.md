# Grayling-FDTD

Grayling-FDTD is the finite-difference wave propagator of an ultrasound tomography ASIC.
It advances a 2-D acoustic slice by eight leapfrog time steps in one pass, fourth order in space, through a chain of eight identical stencil tiles (`fdtd_tile`, a hardened partition) under a feeder top (`fdtd_top`) with 33 SRAM macros.
It is built in ASAP7 for 1.0625 GHz (941 ps) at SS 0.63 V 100 C with 5% OCV.

![Routed top level: eight tiles under the north strip, each with its four line-buffer memories below it, and the top's wires crossing the tiles on M6 and M7](doc/images/fdtd_top_routed.png)

Both levels give SIGNOFF PASS at the present commit's flow inputs, and every project check passes: run `signoff-clean-7`, `make signoff` at commit `8b95250`, ended with `MAKE SIGNOFF PASSED` on the build of run `signoff-clean-6`, whose checkpoints were all made at commit `8a4b3d4` with the same flow inputs (the top from an empty folder, its ECO stage run again after a stop; records `signoff-clean-6`, `signoff-clean-7`).

* `fdtd_tile`: `signoff run signoff/fdtd_tile.toml --record` gives SIGNOFF PASS (27 checks), with setup +14.9 ps and hold +8.8 ps in both modes, and no marker of the own deck on the whole tile.
* `fdtd_top`: `signoff run signoff/fdtd_top.toml --record` gives SIGNOFF PASS (30 checks): setup +11.3 ps at SS, hold at every corner (+2.1 ps at FF) in both modes, with every gated register timed in shift, signal slew 302.0 ps at SS against 320, clock slew, port skew (22.7 ps against 47.05), drop (1.25%), cell count, outline, routing, LVS and DRC: the own deck finds no marker on the whole die, and the kit's deck none outside the stock classes in the windows that it reads (468 of 2,336).
* `make flat-checks` passes: setup +13.0 ps at SS and hold +0.7 ps at FF in both modes, the top's registers within 47 ps of their mean, and the earliest memory clock pin 105.6 ps ahead of that mean at SS, within the plan's 122 ps.
* Every other project check passes: floorplan and supply, targets, scan shift through every chain and the hand-off views; `make handoff-check` passes (3,220 arcs within 10 ps).

The top of earlier runs, run `signoff-clean-5` (commit `d3a79b2`) and release 1.1 among them, has a grid that breaks two of the kit's M7 rules at the tiles' north edge, 10 bends and 2 gaps of 4 and 20 nm, which sign-off's drc did not read, since on a die of this size it runs the kit's deck on a sample of the 10 um windows. The grid ECO stage now removes the stacks that make those shapes, and sign-off's drc runs the project's own deck of M4 to M7 bends and spacing across the tracks on the whole die at both levels: on the top's final GDS of run `signoff-clean-7` it finds no marker, and on the same layout built without the grid ECO stage the 10 bends and 2 gaps (records `top-grid-m7`, `signoff-clean-6`).
Release 1.2 is commit `87464ea` (record `release-1.2`): on the build of run `signoff-clean-7`, whose flow inputs are those of `87464ea`, `signoff run --release` gave SIGNOFF PASS on the tile (28 checks) and on the top (31 checks), and the hand-off views of that run pass `make handoff-check`. Release 1.1 is commit `2b8e090` (record `release-1.1`): on the build of run `signoff-clean-5`, whose flow inputs are those of `2b8e090`, `signoff run --release` gave SIGNOFF PASS on the tile (28 checks) and on the top (30 checks), and `make handoff-check` passes; its top's GDS has the grid's 10 M7 bends and 2 M7 gaps above, so release 1.1's top breaks the kit's rules. Releases are named by commit; the repository holds no tags. Release 1.0 is commit `d02bed0` (record `release-1.0`); in it a frame sent after a reset without configuration gives step 0 in every tile's records, a feeder can fall below one pair a cycle after a stall, and the shift constraints leave the registers behind clock gates untimed.
A clean `make signoff` took about thirteen hours on this machine on runs `signoff-clean-6` and `signoff-clean-7`: the tile's flow 95 minutes; the top's flow about 8.7 hours, with its detailed route 2.2 hours and its ECO and hold stages 2.4 and 2.6 hours, beside scratch builds; then the checks of both levels 2 hours 53 minutes, of which the top's sign-off 2 hours 8 minutes.

## Targets and results

Figures are from run `signoff-clean-7` (record `runs/signoff-clean-7.rst`): `make signoff` at commit `8b95250` on the build of run `signoff-clean-6`, made at `8a4b3d4`, unless the last column names another run.
Timing is at SS with 5% derates and 28 ps uncertainty and hold at FF, with scan flops and clock gates, on layouts extracted by sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 941 ps at SS with OCV, hold at FF | setup +14.9 ps, hold +8.8 ps, both modes, SS, TT and FF, with every gated register timed in shift | signoff-clean-7 |
| Clock, top | 941 ps, hold at every corner | setup +11.3 ps at SS; hold +19.3 ps at SS, +11.4 ps at TT, +2.1 ps at FF, both modes, with every gated register timed in shift | signoff-clean-7 |
| Flat timing across the hierarchy | met at SS and FF in both modes | setup +13.0 ps at SS, hold +0.7 ps at FF | signoff-clean-7 |
| Eight steps on a 1,024 x 1,024 slice | 535,000 cycles | 532,628 (512 a row, fill 8,340) | bench-row-cycles, signoff-clean-7 |
| Tile cells | 27,000 planned, 54,000 locked | 34,423 synthesized | signoff-clean-7 |
| Top's own cells | 55,000 planned, 110,000 locked | 52,137 without buffers and ties | signoff-clean-7 |
| Tile outline | at most 9,900 um2 | 9,862.8 um2 | signoff-clean-7 |
| Top outline | at most 230,000 um2, about 2.5:1 with the long side north | 229,336 um2, 725.98 x 315.90 um, 2.30:1 | signoff-clean-7 |
| Tile utilization | 54% | 54.0% of synthesized cells with scan flops (tile-signoff-booth, the same netlist); 60.9% placed with the tree and repair buffers | tile-signoff-booth, signoff-clean |
| Channels between tiles | at most 12 um | 7.86 um (top-signoff-first); every channel within 12 um in `fdtd_top-check` | top-signoff-first, signoff-clean-7 |
| SLVT share at each level | at most 32% | tile 17.9%, top 1.1% (765 of 69,921 cells) | signoff-clean-7 |
| Register file and read muxes | at most 30% of tile cell area | 8.0% (456.8 of 5,693.1 um2) | signoff-clean-7 |
| Ports on the north edge in the bridge's order | all | all 538 | signoff-clean-7 (`fdtd_top-check`) |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.35% on VDD and 0.36% on VSS; top 1.25% on VDD (8.72 mV at the trace queue's memory) and 0.99% on VSS, at 119 bumps and 386.5 mW | signoff-clean-7 |
| DRC, LVS, routing | no error | no error at either level: the own deck finds no marker on the whole die of each level, and the kit's deck none outside the stock classes in the windows that sign-off reads (tile 36 of 117, top 468 of 2,336); no router marker, short or open, and no shape missing from the GDS. The top of run `signoff-clean-5` and release 1.1 has 10 M7 bends and 2 M7 gaps under 32 nm outside the windows read (record `top-grid-m7`) | signoff-clean-7, signoff-clean-6 |
| Signal slew and load | at most 320 ps and 23.04 fF | tile 291.7 ps and 8.2 fF at FF; top 302.0 ps at SS (`_81505_/Y`) and 18.8 fF, after the slew stage's swaps (one LVT swap for slew, `_50059_` at 308.2 ps before it) | signoff-clean-7, signoff-clean-6 |
| Clock skew and insertion | port registers within 47 ps of the mean; in the flat check every register of each level | port registers within 22.7 ps at SS; each tile's registers spread over 38.2 ps; the top's registers within 47 ps of their mean (latest +38.0 ps at SS, +41.0 ps at FF); the earliest memory clock pin 105.6 ps ahead of the top's mean at SS, against the plan's 122 ps | signoff-clean-7 |
| Clock-pin slew | at most 60 ps at TT | tile 17.6 ps; top 34.5 ps | signoff-clean-7 |
| Scan shift through every chain | all chains | tile's chain of 5,748 flops and the top's eight chains of 7,548 to 8,099 flops, each with its tile, shift on the final netlists | signoff-clean-7 |
| Four-state reset | no control output unknown after reset | passes (`make reset-x-check`) | signoff-clean-7 |

## Layout

| Level | Outline | Picture |
|---|---|---|
| `fdtd_tile` | 80.46 x 122.58 um, core 78.3 x 120.42 um, signals on M2 to M5, supply straps on M6 | ![tile](doc/images/fdtd_tile_routed.png) |
| `fdtd_top` | 725.98 x 315.90 um, signals on M2 to M7, grid on M8 and M9 in strap pairs every 5.4 um, core M5 straps every 5.4 um, fed at 119 bumps | above |

`make pictures` draws both from the final databases.

## Hand-off views

`make handoff` builds every view from the two final databases into `build/handoff/` and lists each file in the generated `manifest.tsv` with its level, corner or mode, source database (path and sha256) and commit.
A view is rebuilt only when its database's content or its scripts change.

| Level | Views |
|---|---|
| `fdtd_tile` | abstract LEF, Liberty at SS, TT and FF (one session a corner, from an SDC without driving cell or load), netlist, OpenRCX SPEF, `func` and `shift` SDC, GDS |
| `fdtd_top` | abstract LEF (M8 covered, M9 supply straps as pins), Liberty at SS, TT and FF, netlist with the tiles as instances (the tile's netlist beside it), SPEF, `func` and `shift` SDC with reference pins resolved, GDS with the tiles merged in |

`make handoff-check` compares the top's Liberty port arcs with the top's routed database at SS and FF and fails on any arc more than 10 ps off.
`doc/integration.rst` gives what the chip needs from the block: pins, clock insertion, reset, scan, power and bumps, views and known limits.

## Using the repository

The tools are the machine image's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and Python 3, and the project's sign-off command `signoff`, which the project needs and does not ship.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the own metal deck's test, vector check, RAM wrapper test, four-state reset check, every bench run from three random starts, sign-off's lock, design, bench, coverage and mutant checks, both levels' flow through placement with the floorplan, constraint and supply check, the tile's views, and sign-off's early runs on both placed levels; the tests, the function checks and the flow run side by side in up to `CI_JOBS` (8) jobs |
| `make deck-test` | the own metal deck (`signoff/decks/metal.drc`) on small drawn layouts: it must mark exactly the bends and gaps drawn on M4 to M7, at long and short edges, and nothing on clean shapes |
| `make bench` | the twelve runs of the top-level testbench that sign-off also runs, and the whole-frame run `noconfig_full`, under Verilator (`tb/runs.rst` lists them) |
| `make bench-reset` | every bench run from random starts of every flop and memory, three seeds |
| `make bench-rates` | what runs of receivers, receivers at random places and single stalls cost a frame, written to `runs/bench-rates-receivers.csv`, `runs/bench-rates-random.csv` and `runs/bench-rates-stalls.csv` (record `bench-rates`) |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make fdtd_tile-final`, `make fdtd_top-final` | the flow of one level to its final database, DEF, netlist and GDS; the top's ECO stage after detailed route trims the clock taps and gates off the registers' mean, repairs timing, slew and load on OpenRCX parasitics, and routes again when it acted; the hold stage after it gives a register that the tree builder hung on a net of clock buffers its own buffer, repairs hold on the extracted routing, with the nets that it creates on placement estimates and buffers only where setup keeps 40 ps, and routes only the changed nets (added after the clean run of `8b584cd`; runs `top-hold-round`, `top-hold-setup`, `top-hold-estimates`, `signoff-clean-2`); the slew stage after it gives each driver over its slew or load limit, or within 5% of it, at SS or FF the next faster flavour of its cell, with the same footprint and pins, so that no wire changes, gives the cells of each path under 10 ps of setup at SS the same swap, and those of each path under 2 ps of hold at FF, its launching register included, the next slower flavour where setup keeps 10 ps, and fails on any limit still broken or on negative setup or hold (added after `signoff-clean-2`; hold swaps from `d3a79b2`, record `top-slew-hold-swaps`); the grid ECO stage after it removes the grid's stacks whose M7 landing comes within 40 nm of a tile strap and fails if one is left (record `top-grid-m7`) |
| `make fdtd_tile-check`, `make fdtd_top-check` | the floorplan, constraint and supply checks on a placed level |
| `make fdtd_tile-views` | the tile's abstract LEF and its SS, TT and FF timing models, each written in a session of its own |
| `make fdtd_tile-handoff`, `make fdtd_top-handoff` | one level's hand-off views |
| `make handoff`, `make handoff-check` | every view and the manifest; the top's Liberty against its routed database |
| `make targets-tile`, `make targets-top` | SLVT share, the register file's share of the tile and the top's outline, on the final databases |
| `make scan-check-tile`, `make scan-check-top` | a pattern shifted through every chain of the final netlists |
| `make reset-x-check` | the four-state Icarus run in which no control output may be unknown after reset |
| `make flat-checks` | flat timing of the top with every tile's netlist and SPEF in sta, at SS and FF in both modes, and the clock arrivals across both levels |
| `make fdtd_top-drop` | the project's static drop estimate and map of the top on any checkpoint (`DROP_DB`), fed at the bump points; fails over 2% |
| `make fdtd_top-pins` | `doc/fdtd_top_pins.csv`, every pin of the top with its edge, layer and centre, from the final database |
| `make signoff` | both levels rebuilt to GDS, then every check above (besides the drop estimate) and `signoff run --record` on the tile and the top, listing what failed at the end; it takes hours |
| `make pictures` | the layout pictures in `doc/images/` |

`.ci/run` installs what the checks use and calls `make ci`. A dry run of commit `8b5ce97` in a fresh clone with an empty HOME took 1,448 s beside the top's ECO stage on 12 threads; the earlier order, with the tests, checks and views one after another, took 2,330 s in the same conditions. A dry run of `d73d160` took 839 s beside a clean run's tile routing on 4 threads, and one of `8063864` 808 s with nothing else running.

## Contents

| Folder | Content |
|---|---|
| `doc/` | the block plan (the specification), the interface specification, the integration notes, the design review table and the generated pin table |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the three memory masters and of the clock-gate cell |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/`, `tests/cases/`, `tests/faults/` | the top-level testbench and its run list, the RAM wrapper test, the generated vectors and the faults that sign-off plants |
| `constraints/` | SDC by level and mode, and the views' SDC |
| `flow/` | the Yosys and OpenROAD flow, one script per stage, the hand-off views and the drop estimate |
| `signoff/` | sign-off configurations, locked limits, the bump map, the own metal deck, the project's checks and the list of open items |
| `runs/` | run records, `runs/index.rst` first |

## Open items

Every miss stands in `signoff/pending` with its figure and cause; the list is empty at the present commit (run `signoff-clean-7`).

* Sign-off's drc runs the kit's deck on a sample of each level's 10 um windows (on run `signoff-clean-7` the top's 468 of 2,336 and the tile's 36 of 117); outside them only the own deck's eight rules (M4 to M7 bends and spacing across the tracks) are checked on the whole die. The kit's deck has not run on the top's whole die, so a fault of another rule class outside the windows read would not be seen; the grid's M7 faults of earlier runs were found that way (record `top-grid-m7`).
* The flat check's memory lead is met on run `signoff-clean-7` (the earliest memory 105.6 ps ahead of the top's mean at SS, against 122 ps), where run `signoff-clean-5` missed it by 5.8 ps (127.8 ps), before the ECO stage's trim held each memory to its lead (`ef1bb6e`, record `top-memory-lead`). Its row has left `signoff/pending`.
* The flat hold margin at FF is 0.7 ps on run `signoff-clean-7`, from tile 0's trace FIFO (`u_ctrl.u_trace_fifo.entry[15]`) into slot 0's merge buffer, the smallest of the clean runs (2.3 ps on `signoff-clean-5`, 1.8 ps on `top-memory-lead`); the top's own sign-off reads 2.1 ps at FF (`g_slot[1].u_feeder.incoming[40]` into bank 0's `pair_p[40]`).
* The tree stage of the second clean run (commit `0f83adf`) wrote a different database from the main build's, with the same hash over every input: the only difference in its log is `optimize_mirroring`'s count (`[INFO DPL-0020] Mirrored 25378 instances` against 25376). Every earlier stage of the top matched byte for byte, and so did the tile's databases but for its global route, whose difference its detailed route did not carry on. So the tool's mirroring step does not repeat exactly on this machine, and the stage-by-stage figures of run `top-hold-estimates` predicted the clean run's top without reproducing it (hold at FF +1.7 ps there, +5.7 ps in the clean run). The run of `d02bed0` from an empty folder (record `signoff-clean-3`) shows it again: its tree stage mirrored 25,376 instances, the main build's count, and so differs from the clean run of `0f83adf`'s; its tile's global and detailed routes differ from that run's too, while the tile's tree stage and its SS, TT and FF views are byte-identical.
* The ECO stage writes its checkpoint before its extraction (the extraction drops the router's patches). The stop that ended the ECO stage of the run of `d02bed0` from an empty folder left that file newer than its stamp, so make would have taken it as done; it was moved aside by hand before that run was resumed (record `signoff-clean-3`). Since then the stage rule in `flow/flow.mk` runs a stage again when its checkpoint is newer than the stage's time record, which is written only when the stage ends (record `checks-bad-inputs`). The rule is not hashed into any stage's stamp, so no stage's inputs changed.
* Release 1.2 (`87464ea`) rests on the build of runs `signoff-clean-6` and `signoff-clean-7`, whose limits this item gives below. Release 1.1 (`2b8e090`) rests on a build whose stages through the top's hold stage ran at `2c4d77e` and the rest at `d3a79b2`, with the same flow inputs (record `release-1.1`), and its top has the grid's M7 faults. The build of runs `signoff-clean-6` and `signoff-clean-7` was made from an empty folder at `8a4b3d4`, but its top was stopped once in its ECO stage and run again from it, and its hold stage's time record was written by hand after that stage's `make` had been ended while its OpenROAD run went on to its end (record `signoff-clean-6`); no run of these flow inputs has gone from an empty folder to the end without a stop. The run of `cab1e22` from an empty folder was stopped by hand in its top's ECO stage, to free the cores for that run.
* The hold stage routes again the signal nets of every cell within 2 um of a new or resized cell (`e49b03f`), 11,246 nets on run `top-memory-lead`, after the router stopped on a pin without an access point (DRT-1231). The 2 um reach was not varied, and the stage's hold at FF on its own extraction ended at -7.65 ps on that run, which the slew stage mended (+2.89 ps).
* The slew stage's hold swaps (`d3a79b2`) have acted on two databases, the hold stage's of run `signoff-clean-5` (four swaps to RVT, record `top-slew-hold-swaps`) and of run `signoff-clean-6` (one); the miss that they mended came from the hold stage's clock edit, whose new clock net the repair prices on placement estimates, and the hold stage itself is unchanged. A first version of the stage's setup guard, which read pins' `slack_max` property after each swap, left the timer reporting setup at SS as -1,498 ps where the same swaps read +14.97 ps otherwise; the cause is not found. The setup and hold swap loops of `flow/scripts/slew.tcl` share the same shape over about a dozen lines.
* At the top, four mutants survive, above both bars (28 of 30 and 18 of 20 caught): 7 (a reset with a record in flight) changes nothing that the specification defines (`runs/mutants-first.rst`), and 21, 102 and 106 (101 and 105 before the RTL change of `cbe441e` renumbered them) left every port unchanged in 44 runs (`runs/mutants-survivors.rst`). Since that change the draw's mutant 16 falls on the slot's step write after a reset, which run `noconfig` catches, and the earlier survivor 16 (slot 2's done register during its reset) is no longer drawn. At the tile, five survive, above both bars (28 of 30 and 17 of 20 caught): 16 and 25 (the damping profile's row index and write address) and, in the control draw, a height write's restart, the trace FIFO's kept flags and the restart on a width or height write (93, 97 and 103 in `make signoff`'s draw; 93, 98 and 104 in the release run's draw, record `release-1.1`). No test has been written for them yet.
* The flag that holds assertions off until the first reset is written out twice, in the trace buffer and in the feeder. A shared module would be an instance under a tool switch, which sign-off's design check allows only for assertions.
* The abstract writers of the tile's views and of the top's hand-off share about ten lines (the supply-pin and cover steps), kept apart so that the signed-off tile's views stage is not changed.
* The hold stage's register isolation (`flow/scripts/clock_eco.tcl`) walks the clock nets in the same six-line loop as the tree stage's leaf split (`flow/scripts/top/clock_trunk.tcl`); sharing it would change the tree stage's inputs and so every later stage of the top.
* The top's constants hang on two tie cells: one TIELO drives 520 pins across the die (the tiles' `cfg_addr[6]` and the old-word memories' upper `wd_in` bits) and one TIEHI 64, since synthesis maps constants with `hilomap -singleton` and no stage splits the tie nets. Their slews at SS read up to 9.6 ns at tile 7's `cfg_addr[6]` and 4.9 ns at the memories' pins, which no slew check reports: the tile's view carries no slew limit, and the memories' Liberty has only a library default of 227 ps, which the timer did not apply to their pins in the flow's reports or in sign-off (found by the slew stage's bad-input run, record `checks-bad-inputs`). The nets are static, so timing is not affected, but a tie cell beside each load is the usual practice; splitting them changes the floorplan stage and so every later stage of the top.
* In the slew stage's bad-input run, one of its 44 swap lines printed the old master as `AOI21x1_ASAP7_75tx1_ASAP7_75t_R`; the new master on the same line, which the script derives from the old name, is right (`AOI21x1_ASAP7_75t_L`). The cause is not found.
* The top's own logic carries about 9,900 inverters behind QN-only scan flops (the block plan, section Size); folding them into the logic is area recovery for a later revision.

## RTL freeze

The RTL is frozen at commit `f0ba163` (the shared frame counter), after the tile's last change (each lane's own copy of `d`, `d8e929d`) that the tile's sign-off report called for.
Later RTL changes need a reason from a report, a review or a failing test.
The scan order at the top was fixed in the flow, with each tile heading its chain as the RTL connects it. After the freeze, the gate-level runs (sign-off's gatesim, every run stopped at 1 ns) called for one change: the tile's trace-buffer assertions and the feeder's assertion wait for a first reset, by a flag inside their `ifndef SYNTHESIS` block (`60294b4`). Yosys defines `SYNTHESIS`, and both levels' synthesized netlists are byte-identical with the frozen ones.
Two faults then called for RTL changes in the top (`cbe441e`), each with a bench run that fails on the RTL before it: every slot writes its own tile's step in the first cycle after a reset, so a frame sent without configuration carries steps 1 to 8 (run `noconfig`), and a feeder never issues a read exactly two cycles after its previous read, so it returns to one pair a cycle after any stall (run `burst`). The tile's RTL is unchanged.
