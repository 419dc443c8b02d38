# Satuna-CSE

Satuna-CSE is the cloud and shadow screening engine of one 2,048-pixel detector module of a
multispectral pushbroom imager. It takes six 12-bit bands per pixel from the front end at
one pixel per three cycles of the 100 MHz pixel clock, calibrates them to reflectance and
brightness temperature, flags cloud and shadow pixels with four ratio-test units, labels
the cloud and shadow components in one pass, measures each one, projects each closed cloud
along the sun vector to find its shadow, and sends a 2-bit class mask for every pixel and a
stream of component records on an 8-bit result bus. The chip is built in IHP SG13G2 with
the kit's standard cells, nine single-port SRAMs and a ring of 70 pads, and is implemented
flat as the level `satuna` (top module `satuna_chip`).

![Layout of the chip](doc/img/satuna_layout.png)

The picture is the routed chip of run `base2` (the flow's `6_final.gds`, before the ECO
rounds, seal ring and fill), drawn by scripts/layout_png.py: the SRAM row along the north
edge, `proj_table` and `rec_fifo` in the east of the second row, `bt_lut` in the middle of
the south half, the logic around them, and the pad ring with the south row of the old part.

**The design is not signed off.** Run `base2` is the RTL of commit 2e802c1 built from
synthesis with the flow of commit 0fae458, routed clean, and repaired by one timing ECO
(variant `base_eco1`, flow/eco.tcl of commit 7118a8a) from sign-off's own parasitics and hold
misses. `signoff run` judged the result in groups, each with its own `--out`: every timing
check passes in every mode and corner but two SRAM outputs that are 1.4 fF over their
capacitance limit, and logic, layout (IR drop 0.48%) and gatesim pass except the routing
check's count of the bond-pad ports, which is a 'tool:' row. DRC ran on the GDS before the ECO, where only the
metal density windows fail; the kit's main deck and LVS had not finished at this commit. No
single `signoff run` of the whole configuration on the final GDS has finished, and
`make signoff` has not run from a clean checkout. Every item that fails stands in
signoff/pending.

## Targets and results

Figures come from the run named in the last column: `ci` is `make ci` at the commit of this
README, `base2` the routed database before the ECO and `base2/eco1` after it; the records
are in runs/signoff_base2.rst.

| target | specification | result | run |
|---|---|---|---|
| clock | 100 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns setup uncertainty | func and mbist: setup WNS +0.092 / +0.712 / +0.416 ns (slow / typical / fast), hold +0.171 / +0.099 / +0.020 ns; shift (25 MHz): setup +2.380 / +5.513 / +7.216 ns, hold +0.127 / +0.052 / +0.008 ns; TNS 0 everywhere (slack 60 of 60). Before the ECO: setup -1.245 ns on 384 endpoints | base2/eco1 (signoff timing) |
| clock tree | fanout 8, clock slew 150 ps at typical, port registers within 0.5 ns of the mean | clocks 21 of 21: insertion 2.684 ns slow, 1.756 ns typical, 1.219 ns fast; clock slew 80 ps. clock-targets: registers at 2.421 ns mean with 0.959 ns spread (slow), 1.170 ns and 0.667 ns (fast); SRAM clock pins at 2.442 and 1.181 ns | base2/eco1 (signoff timing, clock-targets) |
| result bus | 1.0 ns hold, 5.0 ns setup against `res_clk` at the pins | setup / hold slack 1.277 / 0.173 ns slow, 0.416 / 2.077 ns fast | base2/eco1 (review-timing, signoff timing) |
| SPI | `spi_miso` 45 ns output delay against `spi_sclk` | setup / hold slack 46.87 / 6.58 ns slow, 51.39 / 2.51 ns fast | base2/eco1 (review-timing) |
| SRAM input hold | met with the macros on the register tree | +0.171 ns slow, +0.042 ns fast on the routed database; +0.176 ns slow on the built tree | base2/eco1, base2 (review-timing) |
| throughput | at most 6,144 table cycles a line for any mask | 5,512 at most (virus) | ci (bench_max_line_cycles) |
| cells | about 32,000 (estimate), at most 64,000 | 48,652 logic cells with NUM_UNITS = 4 (102,909 with buffers and ties), 5,781 registers, 61,933 placed cells (cell area 0.918 mm2) | base2/eco1 (signoff size, placement) |
| utilization | 53% at the start | 53.0% at the floorplan, 56.9% routed | base2 (floorplan-targets), base2/eco1 (signoff placement) |
| die | set by the south pad row | 4,240 x 1,897.56 um, 70 pads in the specification's order, nine SRAMs | base2 (floorplan-targets) |
| routing | no overflow, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations; every routed signal and clock wire on Metal1 to Metal5 (signal-layers); sign-off's routing check fails only on the ports, which lie on the kit's TopMetal2 bond pads | base2, base2/eco1 |
| static IR drop | at most 1.6% at power-virus power | 5.80 mV, 0.48% of 1.2 V, at 79.97 mW (virus run, typical corner) after the ECO; before it VDD 5.80 mV and VSS 5.71 mV, maps in doc/img/ir_vdd_base2.png and ir_vss_base2.png | base2/eco1 (signoff ir), base2 (ir-maps) |
| power virus | draws more core power than imaging | sign-off's virus run 79.96 mW with pads (17.66 mW); imaging (workload) 56.81 mW core, 14.74 mW pads in power-compare on the routed netlist before the ECO; the virus run of power-compare had not finished at this commit | base2 (signoff power, power-compare) |
| scan | two chains, shift through every chain | chains of 2,888 flops (chain 0 shifts in 2,887, for its ten falling-edge flops); scan-shift passes on the final netlist | base2/eco1 (scan-shift) |
| memory BIST | passes in simulation of the final netlist | gatesim 22 of 22, memory BIST included, on the synthesized netlist and on the routed netlist after the ECO | base2/eco1 (signoff gatesim) |
| testbench | every run passes, 90% line and branch coverage, 85% and 70% of mutants caught | 11 of 11 runs; lines 98.6%, branches 97.0%; mutants 26 of 30 and 16 of 20 | ci |
| equivalence, crossings | final netlist equal to the synthesized one and to the RTL; every crossing listed | size, structure, equiv, rtl and crossings (14 of 14) pass on base2/eco1 | base2/eco1 (signoff logic) |
| DRC, LVS | no violation, density after fill | density: Activ 37.6%, GatPoly 16.0% and every Activ window pass; 16 metal windows below 25% (Metal2 14.0% worst); three parts of the extra rules 0 markers; the main deck, the other extra parts and LVS were still running at this commit | base2 (signoff drc, GDS before the ECO) |

## Status

RTL freeze: commit 2e802c1. It changed two wrappers after the first freeze (b2aaac2),
because the sign-off of an earlier layout failed the reset crossing (synthesis merged the
first stages of two reset synchronizers) and shift-mode removal (a test bypass merged into
gates): the first stage now carries keep, and each test bypass is a library mux. Later RTL
changes need a reason from a report, a review or a failing test.

Open, and what is known about each:

- Sign-off is not complete: the GDS of base2/eco1, a whole `signoff run` on it (DRC and LVS
  included), the second ECO round that `make chip` runs, and `make signoff` from a clean
  checkout remain. On this machine the DRC and LVS of this die take over two hours, most of
  it in sign-off's comparison of the GDS with the database (85 minutes) and the kit's decks.
- Sign-off's routing check counts the chip's ports, and every port of a padded chip lies on
  the kit's bond pad (`bondpad_70x70`, TopMetal2), so `top_layer` fails with 54 nets above
  Metal5 although no net has a routed wire there. The row in signoff/pending starts with
  'tool:', and the project's `make signal-layers` stands in: it counts every routed signal and
  clock wire by layer and fails on one above Metal5.
- Metal density: the kit's metal fill leaves 800 um windows over the dense logic under the
  25% minimum on Metal1 to Metal5. scripts/metal_fill.py refills those layers finely and
  raised the worst failing windows to 29% or more on base2, but its full-chip DRC has not
  run, so the GDS recipe does not use it yet.
- Two SRAM outputs are 1.4 fF over their 64 fF limit at the slow corner after the ECO's
  rerouting; the second ECO round buffers such pins.
- Scan chain 1 ends on `feat_shadow`'s read register, which has no reset, so `scan_out[1]`
  is unknown after reset until that SRAM is first read (xcheck fails on it). The stitcher
  should end a chain on a flop with a reset; the layout of base2 predates that rule.
- Hold margins are thin at the fast corner: +0.008 ns in shift mode and +0.020 ns in func
  mode after the ECO.
- Labeler: the chain depth of 3 parent reads and the table cycles per line are measured on
  the model and the testbench, not proven; a line of 1,024 components always takes the
  overflow label; a line shorter than 2,048 pixels needs the pause that doc/interface.rst
  states, 31 cycles longer than the labeler's unit bench needs, for a cause not found.
- Shadow match: a line keeps at most 8 clouds and 8 shadows for matching; further closures
  lose their search and are counted in QUEUE_DROPS.
- A soft reset landing inside a record word is tested in the result bus unit bench, not at
  chip level.
- Mutants that survive: the record FIFO's write address bit 2 (equivalent in operation but
  not proved), the mask packer's valid flag without reset, and two wrapper mutants that act
  only in test mode, which the interface does not specify at the pins; four control-logic
  survivors in the labeler and SPI slave are within the bar.
- The power-virus run toggles every sample bit except the two that carry the class, and
  merges at every other pixel, the most that 8-connectivity allows.
- The architecture's "cloud flags" in `cloud_stat` are not defined; the upper 16 bits of
  that table are written as zero and are read only by memory BIST.

## Using the repository

You need the tools of the machine image: Verilator, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Icarus Verilog, Python 3, the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is not part
of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command (run by .ci/run): the model's cases are current, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, and `signoff run --early` on the placed database |
| `make bench` | the eleven runs of the testbench under Verilator, about 20 s |
| `make unit-labeler`, `make unit-match-tx`, `make unit-front-control` | unit benches |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each saving its database under `build/flow/` |
| `make chip` | every stage to the routed database, two timing ECO rounds (each timed by `signoff run --only timing` first), and the GDS with seal ring, metal fill and Activ and GatPoly fill, copied to `build/chip/` |
| `make signoff` | `make chip`, then `signoff run signoff/satuna.toml`, then the project's own checks (`make own-checks`: scan shift through both chains, four-state reset check, imaging against virus power, IR maps, floorplan and clock targets, review timing, signal layers) |

`build/` holds every result and is not committed. A flow stage is redone when the content of
one of its scripts has changed since its database was built, and synthesis when the RTL is
newer than its netlist.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the derived sizes and
  margins, and the unit sections under doc/spec/.
- doc/interface.rst: ports, buses, records, SPI frame, registers and resets.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- doc/integration.rst: notes for the board and the payload computer.
- runs/: the table of flow runs and a record of each run that decided something.
