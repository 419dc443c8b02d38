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

The picture is the final GDS of run `base3` after its second ECO round (variant `base3_eco2`,
with seal ring and fill), drawn by scripts/layout_png.py: the SRAM row along the north edge,
`proj_table` and `rec_fifo` in the east of the second row, `bt_lut` in the middle of the
south half, the logic around them, the straps at the six pairs of core supply pads, and the
pad ring with the south row of the old part.

**The design is not signed off.** Run `base3` is the RTL of commit 2e802c1 built from
synthesis with the flow of this commit: supply pad straps drawn as lines of at most 28 um
with one TopVia2 array in each free overlap (flow/pad_straps.tcl, held to the kit's decks by
`make strap-drc`), scan chains that end on a flop with a reset, and wire parasitics fitted to
sign-off's extraction (flow/layer_rc.tcl), so that the flow's repairs see sign-off's delays.
It routed with 0 violations, and sign-off's timing of the routed views read +0.038 ns of setup
slack at the slow corner, where run base2 had read -1.245 ns. The two timing ECO rounds that
`make chip` runs (variants `base3_eco1` and `base3_eco2`) mended 3 shift-mode hold misses, a
clock fanout, a clock slew and then 10 slew and capacitance pins. The GDS has the seal ring
and the fill, with the Metal1 to Metal5 fill placed as arrays of fill cells.

One whole `signoff run signoff/satuna.toml --record` judged base3/eco2
(`make signoff-views FLOW_VARIANT=base3 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`, sign-off 1.6d,
128 minutes from 06:06, with the own checks beside it (41 minutes); runs/signoff_base3.rst), and its verdict
is `SIGNOFF FAIL satuna (not signed off): 28 passed; failed: rebuilt; open: routing`. rebuilt
failed only because the fast-corner Liberty model of the views came out with its timing
groups in another order than in the committed copy; flow/views/timing_model.tcl now sorts
them (commit 024b1f7), and the whole run was not repeated after that fix. routing is open on
the 'tool:' row of the bond-pad ports. drc (without the kit's extra rules), lvs, timing,
electrical, clocks, ir, power, gatesim, mutants and the logic checks pass. The run wrote
runs/signoff.csv. The own checks pass but for review-timing on the built tree (below).

## Targets and results

Figures come from the run named in the last column: `ci` is `make ci` at the commit of this
README, `base3` the routed database before the ECO rounds, `base3/eco2` the final database
after them, judged by the whole sign-off run of runs/signoff_base3.rst and the own checks
beside it. Earlier runs are in runs/signoff_final.rst (base2/eco2) and runs/signoff_base2.rst.

| target | specification | result | run |
|---|---|---|---|
| clock | 100 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns setup uncertainty | func and mbist: setup WNS +0.170 / +0.649 / +0.390 ns (slow / typical / fast), hold +0.174 / +0.093 / +0.052 ns; shift (25 MHz): setup +2.423 / +5.474 / +7.214 ns, hold +0.092 / +0.033 / +0.000 ns; TNS 0 everywhere (slack 60 of 60). Before the ECO rounds: setup +0.038 ns slow, shift hold -0.553 ns on 3 endpoints | base3/eco2 (signoff timing), base3 |
| clock tree | fanout 8, clock slew 150 ps at typical, port registers within 0.5 ns of the mean | clocks 21 of 21 pass; clock-targets: registers at 2.562 ns mean with 1.375 ns spread (slow), 1.230 ns and 0.999 ns (fast); SRAM clock pins at 2.568 and 1.222 ns mean; tree widest net 8 loads | base3/eco2 (signoff timing, clock-targets) |
| result bus | 1.0 ns hold, 5.0 ns setup against `res_clk` at the pins | setup / hold slack 1.154 / 0.287 ns slow, 0.390 / 2.123 ns fast | base3/eco2 (review-timing, signoff timing) |
| SPI | `spi_miso` 45 ns output delay against `spi_sclk` | setup / hold slack 47.51 / 6.07 ns slow, 51.65 / 2.30 ns fast | base3/eco2 (review-timing) |
| SRAM input hold | met with the macros on the register tree | +0.174 ns slow, +0.052 ns fast on the routed database; -0.247 ns slow, -0.118 ns fast on the built tree (a listed miss) | base3/eco2, base3 (review-timing) |
| throughput | at most 6,144 table cycles a line for any mask | 5,512 at most (virus) | ci (bench_max_line_cycles) |
| cells | about 32,000 (estimate), at most 64,000 | 48,652 logic cells with NUM_UNITS = 4 (102,909 with buffers and ties), 62,568 placed cells (cell area 0.930 mm2) | base3/eco2 (signoff size, placement) |
| utilization | 53% at the start | 53.32% at the floorplan, 57.2% routed | base3 (floorplan-targets), base3/eco2 (signoff placement) |
| die | set by the south pad row; goal at most 8,050,000 um2 | 4,240 x 1,897.56 um (8,045,654 um2), 70 pads in the specification's order, nine SRAMs | base3 (floorplan-targets, signoff goals) |
| routing | no overflow, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations; every routed signal and clock wire on Metal1 to Metal5 (signal-layers); sign-off's routing check fails only on the ports, which lie on the kit's TopMetal2 bond pads | base3, base3/eco2 |
| static IR drop | at most 1.6% at power-virus power | 6.17 mV, 0.51% of 1.2 V, on VDD (VSS 5.96 mV) at the virus run's imaging window, typical corner; maps by make ir-maps with the 20 worst instances per rail | base3/eco2 (signoff ir, ir-maps) |
| power virus | draws more core power than imaging | sign-off's virus run over its imaging window 84.39 mW with pads (18.95 mW); power-compare: imaging 56.85 mW core (14.77 mW pads), virus 66.34 mW core (18.95 mW pads), 1.17 times | base3/eco2 (signoff power, power-compare) |
| scan | two chains, shift through every chain, no unknown output after reset | chains of 2,888 flops (chain 0 shifts in 2,887, for its ten falling-edge flops), each ending on a flop with a reset; scan-shift and xcheck pass on the final netlist | base3/eco2 (scan-shift, xcheck) |
| memory BIST | passes in simulation of the final netlist | gatesim 22 of 22, memory BIST included, on the synthesized and the final netlist | base3/eco2 (signoff gatesim) |
| testbench | every run passes, 90% line and branch coverage, 85% and 70% of mutants caught | 11 of 11 runs; lines 98.6%, branches 97.3%; mutants 28 of 30 (93%) and 19 of 20 (95%) | ci, base3/eco2 (signoff bench, coverage, mutants) |
| equivalence, crossings | final netlist equal to the synthesized one and to the RTL; every crossing listed | size, structure, equiv, rtl (6 of 6) and crossings (14 of 14) pass | base3/eco2 (signoff logic) |
| DRC, LVS | no violation, density after fill | LVS: 30 of 30 items pass. DRC without the extra rules: 0 counted markers (drc_violations 0); back end only the Pad.fR markers of the kit's bond pads and I/O cells, which sign-off notes and does not count; front end, wells and density 0; the GDS matches the database. The supply pad regions pass the kit's main and extra rules in make strap-drc. The extra rules in full ran in a run of their own that had not ended at the close of the session | base3/eco2 (signoff drc, lvs) |

## Status

RTL freeze: commit 2e802c1. It changed two wrappers after the first freeze (b2aaac2),
because the sign-off of an earlier layout failed the reset crossing (synthesis merged the
first stages of two reset synchronizers) and shift-mode removal (a test bypass merged into
gates): the first stage now carries keep, and each test bypass is a library mux. Later RTL
changes need a reason from a report, a review or a failing test.

Open, and what is known about each:

- The whole run failed rebuilt on the order of the timing groups in the fast Liberty
  model, fixed after the run and not yet confirmed by another run.
- The kit's extra rules in full (`signoff run signoff/satuna_extra_rules.toml --only drc`,
  started at 05:58 on the final GDS) had not ended at the close of the session; they are
  not judged on base3/eco2. By runs/deck_time.rst the latch-up part alone needs about
  2.5 hours on this die.
- `make signoff` from a clean checkout has not been run on this commit. Its stage times on
  base3 (build/stage_times.txt of the whole run, scripts/stage_times.py) are given in
  runs/signoff_base3.rst.
- Sign-off's routing check counts the chip's ports, and every port of a padded chip lies on
  the kit's bond pad (`bondpad_70x70`, TopMetal2), so `top_layer` fails with 54 nets above
  Metal5 although no net has a routed wire there; sign-off 1.6d reports the same on base3.
  The row in signoff/pending starts with 'tool:', and the project's `make signal-layers`
  stands in: it counts every routed signal and clock wire by layer and fails on one above
  Metal5; it passes on base3/eco2.
- review-timing fails on the built tree of base3: SRAM input hold is -0.247 ns (slow) and
  -0.118 ns (fast) on `row_buf`'s data inputs in `4_cts.odb`, because hold repair after the
  tree stopped short (RSZ-0064); repair at global route mended it, and the routed database
  passes (+0.174 and +0.052 ns), as does sign-off's hold.
- Clock spread: pix_clk registers arrive from 2.151 to 3.526 ns at the slow corner (1.375 ns
  spread, clock-targets on base3/eco2). The branches of the tree's right half cross the
  second SRAM row, which no layer crosses upright over the macros, so the router takes them
  round its ends (runs/clock_spread.rst). The fix needs a channel through the row or an own
  trunk, a floorplan change that was not built.
- Hold margins are thin at the fast corner: shift mode +0.000 ns on the scan hop from
  `core.spi.req_addr[2]` to `core.registers.command_addr[5]` (flow/eco.tcl mends other modes'
  hold misses only below zero), func mode +0.052 ns at `rec_fifo`'s data inputs.
- Labeler: the chain depth of 3 parent reads and the table cycles per line are measured on
  the model and the testbench, not proven; a line of 1,024 components always takes the
  overflow label. The rule for the line after a short line (doc/interface.rst, Sample bus)
  is on its pixel 4, so a line of fewer than five pixels after a short line is not covered,
  and the testbench sends none.
- Shadow match: a line keeps at most 8 clouds and 8 shadows for matching; further closures
  lose their search and are counted in QUEUE_DROPS.
- Mutants that survive: the record FIFO's write address bit 2, the mask packer's valid flag
  without reset, and the labeler's `op_retire` without reset. None changes an output in
  operation, as doc/spec.rst, section Mutants, shows, but sign-off's proof does not finish
  on them.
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
| `make ci` | the test command (run by .ci/run): the model's cases are current, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, the kit's decks on the supply pad straps (`make strap-drc`), and `signoff run --early` on the placed database |
| `make bench` | the eleven runs of the testbench under Verilator, about 25 s |
| `make unit-labeler`, `make unit-match-tx`, `make unit-front-control` | unit benches |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each saving its database under `build/flow/` |
| `make strap-drc` | the kit's main back-end and extra rules on the twelve supply pad regions of the floorplan |
| `make chip` | every stage to the routed database, two timing ECO rounds (each timed by `signoff run --only timing` first), and the GDS with seal ring, the kit's TopMetal fill, Metal1 to Metal5 fill as arrays of fill cells (scripts/metal_fill.py) and Activ and GatPoly fill (scripts/layer_fill.py), copied to `build/chip/` |
| `make views` | the hand-off views of `build/chip/` in `build/views/`: GDS, netlist with and without supply pins, LEF abstract, Liberty model and SPEF per corner, SDC per mode; `make views-commit` copies the small ones into views/, and `make check-views` holds them to sign-off's timing |
| `make signoff` | `make chip`, `make views`, then `signoff run signoff/satuna.toml` on 11 cores beside the project's own checks on 4 (scan shift through both chains, four-state reset check, imaging against virus power, floorplan and clock targets, review timing, signal layers), then the IR maps, the views check and the time of every stage (build/stage_times.txt); `make signoff-views` does the same on views already built |

The kit's extra rules are left out of the whole run, as sign-off does at a release of over
10,000 cells (signoff/satuna.toml sets `decks.extra_rules = false`, and every run prints it).
They run in full on the final GDS in a run of their own,
`signoff run signoff/satuna_extra_rules.toml --only drc --out build/signoff/satuna-extra-rules`,
whose time-outs are twelve times the default.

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
