# Grayling-FDTD

Grayling-FDTD is the finite-difference wave propagator of an ultrasound tomography ASIC.
It advances a 2-D acoustic slice by eight leapfrog time steps in one pass, fourth order in space, through a chain of eight identical stencil tiles (`fdtd_tile`, a hardened partition) under a feeder top (`fdtd_top`) with 33 SRAM macros.
It is built in ASAP7 for 1.0625 GHz (941 ps) at SS 0.63 V 100 C with 5% OCV.

![Routed top level: eight tiles under the north strip, each with its four line-buffer memories below it, and the top's wires crossing the tiles on M6 and M7](doc/images/fdtd_top_routed.png)

The design is **not signed off**.
The tile signs off: `signoff run signoff/fdtd_tile.toml` gives SIGNOFF PASS with setup +14.9 ps and hold +8.8 ps (run `tile-signoff-booth`, and again after the assertion change, run `tile-signoff-flag`).
The top is routed and has a GDS with the tiles' layouts merged in; its sign-off runs (`top-signoff-third`, `top-confirm-third`) meet timing, clocks, routing, DRC and LVS, and leave two checks open, the drop and the cell count, both listed in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Timing is at SS with 5% derates and 28 ps uncertainty and hold at FF, with scan flops and clock gates, on layouts extracted by sign-off.
The top's figures come from its third routed layout (`top-signoff-third`, built from commit `670b35d`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 941 ps at SS with OCV, hold at FF | setup +14.9 ps, hold +8.8 ps, both modes, SS, TT and FF | tile-signoff-booth |
| Clock, top | 941 ps | setup +12.8 ps at SS; hold +5.3 ps at SS, +5.7 ps at FF, +13.8 ps at TT, both modes | top-signoff-third |
| Flat timing across the hierarchy | met at SS and FF in both modes | setup +13.1 ps at SS, hold +5.2 ps at SS and +0.8 ps at FF, both modes | top-signoff-third |
| Eight steps on a 1,024 x 1,024 slice | 535,000 cycles | 532,628 (512 a row, fill 8,340) | bench-row-cycles |
| Tile cells | 27,000 planned, 54,000 locked | 34,423 synthesized with Booth multiplies | tile-signoff-booth |
| Top's own cells | 16,000 planned, 32,000 locked (48,000 at synthesis) | 51,668 without buffers and ties | top-signoff-third (missed) |
| Tile utilization | 54% | 54.0% of synthesized cells with scan flops; 60.9% placed with the tree and repair buffers | tile-signoff-booth |
| Top outline | about 2.5:1, long side north (2.25 to 2.75) | 726.0 x 315.9 um, 2.30:1 | top-signoff-third |
| Channels between tiles | at most 12 um | 7.86 um | top-signoff-first |
| SLVT share at each level | at most 32% | tile 17.9%, top 1.2% (839 of 69,860 cells) | checks-targets, top-signoff-third |
| Register file and read muxes | at most 30% of tile cell area | 8.0% | checks-targets |
| Ports on the north edge in the bridge's order | all | all 538 | top-signoff-first |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.36% at 20.1 mW; top 2.86% on VDD at the trace queue's memory and 2.16% on VSS, at 119 bumps, 386.0 mW | tile-signoff-booth, top-signoff-third (missed) |
| DRC, LVS, routing | no error | tile clean; top: no routing or DRC marker (468 windows), no short, no shape missing from the GDS | tile-signoff-booth, top-signoff-third |
| Clock skew and insertion | register spread within 47 ps of each level's mean | tile 38 ps; top port registers within 41.7 ps (sign-off); the top's latest register, a capture-gated word register, 74.9 ps after the mean at SS; clock-pin slew 37.2 ps at TT against 60 | top-signoff-third (flat check missed) |
| Scan shift through every chain | all chains | tile's chain of 5,748 flops and the top's eight chains of 7,506 to 8,135 flops, each headed by its tile, shift on the final netlists | tile-signoff-booth, top-signoff-third |
| Four-state reset | no control output unknown after reset | passes (`make reset-x-check`) | checks-bad-inputs |


## Layout

| Level | Outline | Picture |
|---|---|---|
| `fdtd_tile` | 80.46 x 122.58 um, core 78.3 x 120.42 um, signals on M2 to M5, supply straps on M6 | ![tile](doc/images/fdtd_tile_routed.png) |
| `fdtd_top` | 725.98 x 315.90 um, signals on M2 to M7, grid on M8 and M9 at 10.8 um, fed at 119 bumps | above |

`make pictures` draws both from the final databases.

## Using the repository

The tools are the machine image's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and Python 3, and the project's sign-off command `signoff`, which the project needs and does not ship.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, RAM wrapper test, four-state reset check, sign-off's lock, design, bench, coverage and mutant checks, both levels' flow through placement with the floorplan, constraint and supply check, the tile's views, and sign-off's early runs on both placed levels |
| `make bench` | the ten runs of the top-level testbench under Verilator |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make fdtd_tile-final`, `make fdtd_top-final` | the flow of one level to its final database, DEF, netlist and GDS; the top's flow has an ECO stage after detailed route that repairs timing, slew and load on OpenRCX parasitics and routes again when any is missed |
| `make fdtd_tile-check`, `make fdtd_top-check` | the floorplan, constraint and supply checks on a placed level |
| `make fdtd_tile-views` | the tile's abstract LEF and its SS, TT and FF timing models, each written in a session of its own |
| `make fdtd_tile-handoff`, `make fdtd_top-handoff` | each level's hand-off views: netlist, OpenRCX SPEF, `func` and `shift` SDC, GDS, and the tile's LEF and Liberty |
| `make targets-tile`, `make targets-top` | SLVT share, the register file's share of the tile and the top's outline, on the final databases |
| `make scan-check-tile`, `make scan-check-top` | a pattern shifted through every chain of the final netlists |
| `make reset-x-check` | the four-state Icarus run in which no control output may be unknown after reset |
| `make flat-checks` | flat timing of the top with every tile's netlist and SPEF in sta, at SS and FF in both modes, and the clock arrivals across both levels |
| `make signoff` | both levels rebuilt to GDS, then every check above and `signoff run` on the tile and the top, listing what failed at the end; it takes hours |
| `make pictures` | the layout pictures in `doc/images/` |

`.ci/run` installs what the checks use and calls `make ci`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | the block plan (the specification), the interface specification and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the three memory masters and of the clock-gate cell |
| `model/` | the bit-exact reference model and the vector generator |
| `tb/`, `tests/cases/` | the top-level testbench, the RAM wrapper test and the generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run records |

## Open items

Every miss stands in `signoff/pending` with its figure and cause; the top's come from its third routed layout (`top-signoff-third`).

* Drop at the top: 2.86% on VDD at the trace queue's memory, whose own M5 grid took it from 4.75%, and 2.16% on VSS elsewhere, against 2%. The M8 and M9 mesh needs more metal or the memory more stacks.
* The top's own logic is 51,668 cells against 48,000 at synthesis.
* The flat check's clock limits: the top's latest register, a capture-gated word register of slot 0's feeder, stands 74.9 ps after the mean at SS against 47 ps, and tile 4's registers 10.3 ps after the top's mean at FF against 10 ps. Sign-off's own clock checks (slew, port skew) pass.
* Seven mutants survive, above both bars. The two reset survivors (a reset while a record waits in the trace queue, and while a frame-done pulse is in flight) change nothing that the specification defines, which `runs/mutants-first.rst` shows by simulation, so they get no new run.
* The flag that holds assertions off until the first reset is written out twice, in the trace buffer and in the feeder. A shared module would be an instance under a tool switch, which sign-off's design check allows only for assertions.
* No SDC sets a clock-path transition limit, so there is no project script for clock-pin slew; sign-off's clocks check measures it at TT.

## RTL freeze

The RTL is frozen at commit `f0ba163` (the shared frame counter), after the tile's last change (each lane's own copy of `d`, `d8e929d`) that the tile's sign-off report called for.
Later RTL changes need a reason from a report, a review or a failing test.
The scan order at the top was fixed in the flow, with each tile heading its chain as the RTL connects it. After the freeze, the gate-level runs (sign-off's gatesim, every run stopped at 1 ns) called for one change: the tile's trace-buffer assertions and the feeder's assertion wait for a first reset, by a flag inside their `ifndef SYNTHESIS` block (`60294b4`). Yosys defines `SYNTHESIS`, and both levels' synthesized netlists are byte-identical with the frozen ones.
