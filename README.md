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

The picture is the final GDS of run `base2` after its second ECO round (variant `base_eco2`,
with seal ring and fill), drawn by scripts/layout_png.py: the SRAM row along the north edge,
`proj_table` and `rec_fifo` in the east of the second row, `bt_lut` in the middle of the
south half, the logic around them, and the pad ring with the south row of the old part.

**The design is not signed off.** Run `base2` is the RTL of commit 2e802c1 built from
synthesis with the flow of commit 0fae458, routed clean, and repaired by the two timing ECO
rounds that `make chip` runs (variants `base_eco1` and `base_eco2`, flow/eco.tcl of commit
7118a8a), each from sign-off's own parasitics and misses; the GDS is that of the recipe of
commit 39fc29b (seal ring, the kit's top-metal fill, scripts/metal_fill.py and
scripts/layer_fill.py). One whole `signoff run signoff/satuna.toml` judged it
(`--out build/signoff/satuna -j 10 --record`, sign-off 1.6d; runs/signoff_final.rst), and
its verdict is `SIGNOFF FAIL satuna (not signed off): 26 passed; failed: drc, electrical;
open: routing`. drc ends in an error: the kit's latch-up rules and its extra front-end rules
had not ended after 180 minutes, sign-off's time-out at the patience of that run, so it
stopped them; its back-end part and one part of the extra rules had found markers on the
supply pad straps (below), and the GDS matches the database (0 missing shapes, 0 differing
cells). lvs passes 30 of 30 items. Every timing check passes in every mode and corner; electrical's
one failing item is the pending row of the two SRAM outputs that the second round mended,
which the run still read and which is now removed. The run wrote runs/signoff.csv
(`--record`), against which later runs compare their figures. The function, logic and layout checks
pass but for the routing check's count of the bond-pad ports (a 'tool:' row). Every item
that fails stands in signoff/pending.

`make signoff` from a clean checkout of commit 39fc29b rebuilt the same databases: every
stage from synthesis through both ECO rounds gave files with the SHA-1 sums of the run
above, and KLayout's strmcmp finds the two final GDS files equal. It took 3 hours 4 minutes to the views. Its sign-off run, which reads the
signoff/pending of that commit, passed every check that it reached (electrical 28 of 28,
slack 60 of 60, gatesim, ir among them) with routing open on the 'tool:' row alone; its rtl
check and the decks were still running when it was stopped, since it could not end inside
the session.

## Targets and results

Figures come from the run named in the last column: `ci` is `make ci` at the commit of this
README, `base2` the routed database before the ECO rounds, `base2/eco2` the final database
after them, judged by the whole sign-off run of runs/signoff_final.rst; earlier figures are in
runs/signoff_base2.rst.

| target | specification | result | run |
|---|---|---|---|
| clock | 100 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns setup uncertainty | func and mbist: setup WNS +0.136 / +0.712 / +0.416 ns (slow / typical / fast), hold +0.171 / +0.099 / +0.036 ns; shift (25 MHz): setup +2.388 / +5.518 / +7.216 ns, hold +0.133 / +0.057 / +0.012 ns; TNS 0 everywhere (slack 60 of 60). Before the ECO rounds: setup -1.245 ns on 384 endpoints | base2/eco2 (signoff timing) |
| clock tree | fanout 8, clock slew 150 ps at typical, port registers within 0.5 ns of the mean | clocks 21 of 21 pass; insertion 2.684 ns slow, 1.219 ns fast and clock slew 80 ps on base2/eco1. clock-targets: registers at 2.420 ns mean with 0.956 ns spread (slow), 1.170 ns and 0.665 ns (fast); SRAM clock pins at 2.441 and 1.181 ns | base2/eco2 (signoff timing, clock-targets) |
| result bus | 1.0 ns hold, 5.0 ns setup against `res_clk` at the pins | setup / hold slack 1.277 / 0.175 ns slow, 0.416 / 2.078 ns fast | base2/eco2 (review-timing, signoff timing) |
| SPI | `spi_miso` 45 ns output delay against `spi_sclk` | setup / hold slack 46.87 / 6.58 ns slow, 51.39 / 2.52 ns fast | base2/eco2 (review-timing) |
| SRAM input hold | met with the macros on the register tree | +0.171 ns slow, +0.036 ns fast on the routed database; +0.176 ns slow, +0.100 ns fast on the built tree | base2/eco2, base2 (review-timing) |
| throughput | at most 6,144 table cycles a line for any mask | 5,512 at most (virus) | ci (bench_max_line_cycles) |
| cells | about 32,000 (estimate), at most 64,000 | 48,652 logic cells with NUM_UNITS = 4 (102,909 with buffers and ties), 5,781 registers, 61,933 placed cells (cell area 0.918 mm2) | base2/eco1 (signoff size, placement); the second round adds two buffers |
| utilization | 53% at the start | 53.32% at the floorplan, 56.9% routed | base2 (floorplan-targets), base2/eco1 (signoff placement) |
| die | set by the south pad row | 4,240 x 1,897.56 um, 70 pads in the specification's order, nine SRAMs | base2 (floorplan-targets) |
| routing | no overflow, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations; every routed signal and clock wire on Metal1 to Metal5 (signal-layers); sign-off's routing check fails only on the ports, which lie on the kit's TopMetal2 bond pads | base2, base2/eco2 |
| static IR drop | at most 1.6% at power-virus power | 5.80 mV, 0.48% of 1.2 V, at 79.97 mW (virus run, typical corner); VDD 5.80 mV and VSS 5.71 mV in the maps doc/img/ir_vdd_eco2.png and ir_vss_eco2.png | base2/eco2 (signoff ir, ir-maps) |
| power virus | draws more core power than imaging | sign-off's virus run 79.97 mW with pads (17.66 mW); power-compare: imaging 56.81 mW core (14.74 mW pads), virus 66.23 mW core (18.92 mW pads), 1.17 times | base2/eco2 (signoff power, power-compare) |
| scan | two chains, shift through every chain | chains of 2,888 flops (chain 0 shifts in 2,887, for its ten falling-edge flops); scan-shift passes on the final netlist | base2/eco2 (scan-shift) |
| memory BIST | passes in simulation of the final netlist | gatesim 22 of 22, memory BIST included, on the synthesized and the final netlist | base2/eco2 (signoff gatesim) |
| testbench | every run passes, 90% line and branch coverage, 85% and 70% of mutants caught | 11 of 11 runs; lines 98.6%, branches 97.2%; mutants 27 of 30 (90%) and 16 of 20 (80%), the same survivors in the whole run | ci (commit 39fc29b), base2/eco2 (signoff bench, coverage, mutants) |
| equivalence, crossings | final netlist equal to the synthesized one and to the RTL; every crossing listed | size, structure, equiv, rtl and crossings (14 of 14) pass | base2/eco2 (signoff logic) |
| DRC, LVS | no violation, density after fill | LVS: 30 of 30 items pass. DRC: density 0 markers (Metal1 to Metal5 at 52.2, 43.0, 55.7, 59.0 and 55.4%, Activ 37.6%, GatPoly 16.0%); front end and wells 0; back end 1,043 markers, of which 811 are Pad.fR (a recommended exit length, at the kit's bond pads and I/O cells) and 232 TopVia2 and TopMetal spacing markers on the supply pad straps; extra rules 12 Slt.c markers on the pad straps and 0 in three other parts; the parts of the extra front-end and latch-up rules stopped at sign-off's 180-minute time-out, so drc ends in an error; the GDS matches the database | base2/eco2 (signoff drc, lvs) |

## Status

RTL freeze: commit 2e802c1. It changed two wrappers after the first freeze (b2aaac2),
because the sign-off of an earlier layout failed the reset crossing (synthesis merged the
first stages of two reset synchronizers) and shift-mode removal (a test bypass merged into
gates): the first stage now carries keep, and each test bypass is a library mux. Later RTL
changes need a reason from a report, a review or a failing test.

Open, and what is known about each:

- drc of the whole run ends in an error: the kit's latch-up rules and extra front-end rules
  ran for 180 minutes, sign-off's time-out at a patience of 3, and were stopped, so those
  rules are not judged on this GDS. signoff/satuna.toml now sets a patience of 6 for the
  next whole run. The decks take most of a whole run on this die: 91 minutes of sign-off's
  comparison of the GDS with the database, then the kit's decks in parts.
- DRC of the pad straps: flow/pad_straps.tcl joins each core supply pad to the core ring
  with a TopMetal1 or TopMetal2 strap as wide as the pad's pin. The kit wants a slit in
  metal over 30 um wide (12 markers of Slt.c.TM1 and Slt.c.TM2 on the straps), and the
  TopVia2 arrays that the script draws where a strap changes layer overlap, so that their
  cuts merge into squares of 0.96 to 1.52 um against 0.9 um and stand 1.0 um apart against
  1.06 um (228 markers of TV2.a and TV2.b, with 4 of TM1.b and TM2.b beside them). The fix
  belongs in the floorplan stage (straps of at most 30 um side by side, the kit's via
  size), and the flow from the floorplan on runs again.
- Sign-off's routing check counts the chip's ports, and every port of a padded chip lies on
  the kit's bond pad (`bondpad_70x70`, TopMetal2), so `top_layer` fails with 54 nets above
  Metal5 although no net has a routed wire there; sign-off 1.6d reports the same. The row in
  signoff/pending starts with 'tool:', and the project's `make signal-layers` stands in: it
  counts every routed signal and clock wire by layer and fails on one above Metal5.
- Scan chain 1 ends on `feat_shadow`'s read register, which has no reset, so `scan_out[1]`
  is unknown after reset until that SRAM is first read (xcheck fails on it). The stitcher
  should end a chain on a flop with a reset, which changes the layout from global placement
  on.
- Metal4 fill: the chip's Metal4 density is 59.0% against the 60% maximum, with the fill of
  Metal3 to Metal5 capped at 50% a tile.
- Hold margins are thin at the fast corner: +0.012 ns in shift mode and +0.036 ns in func
  mode.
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
| `make ci` | the test command (run by .ci/run): the model's cases are current, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, and `signoff run --early` on the placed database |
| `make bench` | the eleven runs of the testbench under Verilator, about 20 s |
| `make unit-labeler`, `make unit-match-tx`, `make unit-front-control` | unit benches |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each saving its database under `build/flow/` |
| `make chip` | every stage to the routed database, two timing ECO rounds (each timed by `signoff run --only timing` first), and the GDS with seal ring, the kit's TopMetal fill, Metal1 to Metal5 fill (scripts/metal_fill.py) and Activ and GatPoly fill (scripts/layer_fill.py), copied to `build/chip/` |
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
