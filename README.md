# Grayling-FDTD

Grayling-FDTD is the finite-difference wave propagator of an ultrasound tomography ASIC.
It advances a 2-D acoustic slice by eight leapfrog time steps in one pass, fourth order in space, through a chain of eight identical stencil tiles (`fdtd_tile`, a hardened partition) under a feeder top (`fdtd_top`) with 33 SRAM macros.
It is built in ASAP7 for 1.0625 GHz (941 ps) at SS 0.63 V 100 C with 5% OCV.

![Placed top level: eight tiles under the north strip, each with its four line-buffer memories below it](doc/images/fdtd_top_placed.png)

The design is **not signed off**.
The tile is routed and passes 25 of sign-off's 26 applicable checks, missing setup by 8 ps on two endpoints (run `tile-signoff`).
The top is placed and has its clock tree, with setup and hold met at SS and FF before routing (run `top-cts-trunk`); its routing, GDS and sign-off are the next work.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Timing is at SS with 5% derates and 28 ps uncertainty, with scan flops and clock gates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 941 ps at SS with OCV, hold at FF | setup -8.0 ps (2 endpoints), hold +8.1 ps, routed and extracted by sign-off | tile-signoff (missed) |
| Clock, top | 941 ps | setup +17.3 ps at SS, hold +7.5 ps at FF, after the clock tree, not routed | top-cts-trunk |
| Eight steps on a 1,024 x 1,024 slice | 535,000 cycles | 532,628 (512 a row, fill 8,340) | bench-row-cycles |
| Tile cells | 27,000 planned, 54,000 locked | 32,199 synthesized | tile-signoff |
| Top's own cells | 16,000 planned, 32,000 locked (48,000 at synthesis) | 55,126 synthesized, 51,677 without buffers | top-wide (missed) |
| Tile utilization | 54% | 53.9% of synthesized cells with scan flops; 62.4% routed with the tree and repair buffers | tile-wide, tile-signoff |
| Top outline | about 2.5:1, long side north | 726 x 308 um, 2.35:1 | top-wide |
| Channels between tiles | at most 12 um | 8.0 um | top-wide |
| SLVT share at each level | at most 32% | tile 11.3%, top 1.2% (placed) | tile-wide, top-wide |
| Register file and read muxes | at most 30% of tile cell area | 7.1% | tile-wide |
| Ports on the north edge in the bridge's order | all | all 538 | top-wide |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.40% at 19.7 mW; top not run | tile-signoff |
| DRC, LVS, routing | no error | tile clean; top not routed | tile-signoff |
| Scan shift through every chain | all chains | tile's chain of 5,739 flops shifts on the final netlist; top's eight chains (7,515 to 8,134 flops) shift on the clock-tree netlist | tile-signoff, top-cts-trunk |

## Layout

| Level | Outline | Picture |
|---|---|---|
| `fdtd_tile` | 80.5 x 116.6 um, core 78.3 x 114.5 um | ![tile](doc/images/fdtd_tile_placed.png) |
| `fdtd_top` | 726.0 x 308.3 um | above |

## Using the repository

The tools are the machine image's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and Python 3, and the project's sign-off command `signoff`, which the project needs and does not ship.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, RAM wrapper test, sign-off's lock, design, bench, coverage and mutant checks, the tile's flow through placement with its floorplan check, the top's synthesis, and sign-off's early runs on both levels |
| `make bench` | the ten runs of the top-level testbench under Verilator |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make fdtd_tile-place`, `make fdtd_top-place` | the flow of one level through placement |
| `make fdtd_tile-check`, `make fdtd_top-check` | the floorplan, constraint and supply checks on a placed level |
| `make fdtd_tile-views` | the tile's abstract LEF and its SS, TT and FF timing models, each written in a session of its own |
| `make signoff` | every level rebuilt to GDS, its checks and scan shift simulation, then `signoff run` on the tile and the top; it takes hours |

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

Misses against sign-off stand in `signoff/pending` with their figures: the top's cell count at synthesis, and the tile's setup at SS (-8.0 ps on two endpoints).
The top's routing, GDS and sign-off run, the hand-off views of the top, flat timing across the hierarchy and the clock-pin slew at TT have not been run yet.
The RTL is not frozen.
