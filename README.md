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

![Layout of the chip](doc/img/eco1_layout.png)

The picture is the final GDS of ECO 1 in run rel12, release 1.2's clean run (with seal ring
and fill), drawn by scripts/layout_png.py (`make eco1-layout-picture` at commit 6a6ff41): the SRAM row along
the north edge, `proj_table` and `rec_fifo` in the east of the second row, `bt_lut` in the
middle of the south half, the logic around them, the straps at the six pairs of core supply
pads, and the pad ring with the south row of the old part. At this scale it reads as
release 1.1's layout (doc/img/satuna_layout.png, run rel11); the ECO's own cells are drawn in
section Release 1.2.

**The design is not signed off.** This checkout holds release 1.3: ECO 1 in the RTL, spare
cells for metal-only ECOs, new tests, and nine repairs of its function that were found after
its first clean run `rel13` (section Release 1.3). Its clean run `rel13f` meets every target
of release 1.1 but the strict antenna probe's 0 markers (one standard cell net at a ratio of
200.4, none at an SRAM input) and passes every own check, and sign-off failed on it only where
the checkout held `rel13e`'s views and record and the pending rows of the two setup goals that
it met. `make signoff` at bc96a0a, the commit that renewed them, on the same build gives
`SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing`, with routing's 'tool:' row
the only open item. The kit's extra rules in full have not
ended on its GDS, so release 1.2 stays the released design: release 1.1 (commit cd5bc60)
with ECO 1, the frame's cloud cover, on its routed database (commit 01428d9), built from an
empty build folder by one `make signoff` (run `rel12`). Sign-off's verdict on both of its
levels, `satuna_eco1` and `satuna`, is SIGNOFF OPEN, with every check passed but routing, and
the kit's extra rules in full on the ECO's GDS ended with 0 counted markers. A release run
gives SIGNOFF FAIL on that one check. The routing
check counts the chip's ports, and every port of a padded chip lies on the kit's bond pad on
TopMetal2, so it fails on 54 ports although no signal is routed above Metal5. That is a
fault of the check, listed in signoff/pending under a 'tool:' row, and the project's `make
signal-layers` stands in for it. A release lets no pending row stand, so that row is the
only cause of the release run's FAIL. Release 1.1 (commit cd5bc60, run `rel11`), on which
the ECO is made, and release 1.0 (commit 10212a1, run `rel1`) stay buildable and are
described below. Each section below names the release that it describes.

Each release is built from its own commit, in a fresh clone with `build/` empty:

| release | commit | command | what it builds |
|---|---|---|---|
| 1.3 | this checkout | `make signoff` | release 1.3's chip from its RTL, its views, sign-off and the own checks |
| 1.2 | 6a6ff41 | `git checkout 6a6ff41 && make signoff` | release 1.1's chip, ECO 1 on its routed database (`make eco1-signoff`), sign-off of both levels |
| 1.1 | cd5bc60 | `git checkout cd5bc60 && make signoff` | release 1.1's chip, views and sign-off |
| 1.0 | 10212a1 | `git checkout 10212a1 && make signoff` | release 1.0's chip, views and sign-off |

## Release 1.3

Release 1.3 is a full-layer base built from RTL that holds ECO 1 (`rtl/res_tx.sv`, with the
model, testbench and cases of the ECO's patches, equal to the copy that release 1.2's `make
eco1-src` built), with 56 islands of spare cells for later metal-only ECOs (doc/spec.rst,
section Spare cells) and with release 1.1's pads, SRAM placement, straps, clock structure,
constraints, `NUM_UNITS` and targets. The outline is held at the 302 core rows that the
frozen netlist filled at 53% (flow/outline.tcl), so the die stays 4,240 x 1,897.56 um as the
netlist grows. After its first clean run `rel13`, nine faults of its function were mended in
the RTL, each with a test that fails before the mend: a run of 2,039 pixels or more lost its
record, closures went to the wrong frame after short lines, ids did not restart after a gap
of a multiple of four frames, records lost in the shadow match were not all counted, the
summary of a frame of one to four pixels carried the next frame's number, LINE_Y kept its
old value through line 0 after a soft reset, `mbist_en` reached the BIST controller
unsynchronized and untimed (it now passes a `wrap_sync2` and is constrained as `rec_hold`
is), each frame marker whose own pixel the receiver drops lowered the number of every later
summary by one (the number now travels with the marker pixel), and, found after the clean run
`rel13c`, such a marker restarted the line numbers of the frame before it (the receiver now
restarts them only with a kept marker pixel). The design with all nine repairs was laid out
in the clean run `rel13d`. The clean run `rel13f`, which this section describes with
`rel13e`'s figures beside it, lays it out with a diode beside each SRAM input and each gate
that an SRAM output drives, an ECO step that buffers an SRAM input whose routed net no driver
or diode joins low enough (runs/sram_diodes.rst), each SRAM clock pin on a leaf with room for
its diode, and ECO rounds that go on until sign-off's setup goals (release 1.1's setup target)
are met. runs/release_1_3.rst records the placement probe `r13pre`, the trial `r13a`, the clean
runs `rel13` to `rel13f` and the repairs between them.

**Release 1.3 is not signed off.** Its clean run `rel13f`, `make signoff` at 9d7367e in a
fresh clone with an empty build folder, gave `SIGNOFF FAIL satuna (not signed off): 27 passed;
failed: rebuilt, goals, record; open: routing`. Rebuilt and record compared `rel13e`'s Liberty
models and excepted endpoints (8,434; 8,452 in `rel13f`), and goals failed the pending rows of
the two setup goals, which `rel13f` met. Commit bc96a0a renewed the views and the record from
its build and took those rows out. `make signoff
FLOW_CORES=12 ECO_FIRST_ROUND=3` at bc96a0a on the same build, which takes the ECO rounds as
they stand, started at 05:34:02, and sign-off printed `SIGNOFF OPEN satuna (not signed off): 30
passed; open: routing; not applicable: frozen, levels, faults` at 07:14:56 (rebuilt 7 of 7,
goals 4 of 4, record 20 of 20, every figure equal to the clean run's). Its GDS differs from the
clean run's in the date fields of its records alone (scripts/gds_dates.py). The run ended at
07:35:47 with status 0, every own check passed, clock-targets included, and the strict antenna probe found no marker at an SRAM input. The kit's extra rules
in full started on its GDS and had not ended when this was written, so release 1.2 stays the
released design.

![Layout of release 1.3, run rel13f](doc/img/satuna_layout_rel13f.png)

The picture is `rel13f`'s final GDS (`make layout-picture`), drawn by scripts/layout_png.py.
doc/img/spare_cells.png draws the 56 spare cell islands on `rel13b`'s GDS (`make spare-cells`),
and doc/img/spare_islands.png names them on a plan of the die.

| item | value |
|---|---|
| design files | commit 9d7367e: release 1.3 with all nine function repairs, the outline held at the frozen height, the diodes at the SRAM inputs and at the gates that the SRAMs drive, the SRAM antenna step of the ECO rounds, SRAM clock pins on leaves with room for their diodes, a setup repair margin of 0.25 ns and the setup goals in sign-off and the ECO rounds; commit bc96a0a adds `rel13f`'s views and record, and later commits its run records and picture |
| clean run `rel13f` | `make signoff FLOW_CORES=12` at 9d7367e in a fresh clone with `build/` a link to the new, empty folder /var/cache/satuna-rel13f, from 01:55:33 to 05:31:18 on 2026-12-27, sign-off 1.6d on 11 threads; the strict antenna probe, the kit's extra rules and a CI run beside sign-off |
| its verdict | `SIGNOFF FAIL satuna (not signed off): 27 passed; failed: rebuilt, goals, record; open: routing; not applicable: frozen, levels, faults`; rebuilt 4 of 7 (`rel13e`'s Liberty models in views/), record 19 of 20 (`excepted_endpoints: 8452, recorded as 8434`), goals 4 of 6 (`nothing fails under the pending row` of each setup goal) |
| renewal | commit bc96a0a: views/ by `make views-commit` and runs/signoff.csv by `signoff run signoff/satuna.toml --only exceptions,record --record` (exceptions 3 of 3), both from `rel13f`'s build; the rows of the two setup goals and of clock-targets out of signoff/pending |
| `make signoff` at bc96a0a | `make signoff FLOW_CORES=12 ECO_FIRST_ROUND=3` on `rel13f`'s build, from 05:34:02: round 3 had nothing to do, and sign-off printed `SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults` at 07:14:56 (5,161 s; rebuilt 7 of 7, goals 4 of 4, record 20 of 20); every own check passed, and make ended at 07:35:47 with status 0 |
| own checks of `rel13f` | scan-shift (2,946 and 2,947 flops), xcheck, power-compare, floorplan-targets, clock-targets (0.333 ns slow, 0.187 ns fast), review-timing, signal-layers, hold-cells, fault-coverage, ir-maps and check-views passed |
| test coverage without the spares | `make fault-coverage` on `rel13f`'s netlist gives a random-pattern stuck-at coverage of 89.36% (332,834 of 372,472 faults), 87.70% with the spares' pins counted as undetected; no test pattern generation is run, so this is a lower bound |
| ECO rounds | routed database +0.186 ns of setup and -0.075 ns of hold in sign-off's timing, one SRAM input flagged (`proj_table` A_BIST_ADDR[0], estimate 222.2); round 1: the buffer beside that pin, 150 delay cells on sign-off's hold checks, 19 hold buffers, the SPI clock's root split (+0.278 / +0.039 ns, one capacitance miss); round 2: 4 delay cells, 1 buffer and 4 resizes (+0.277 / +0.051 ns, every timing check passed and the setup goals met); round 3 had nothing to do, so the views come from `base_eco2` (runs/release_1_3.rst); no register has a clock buffer of its own |
| strict antenna probe | `make antenna-strict` on `rel13f`'s GDS, 03:43:59 to 04:54:52 (4,241 s, 3.9 GB, one thread): `antenna-strict: PASS no marker at an SRAM input`; one net outside the SRAMs listed, at 200.4 (a scan flip-flop in `count_records`) |
| the kit's extra rules in full | `signoff run signoff/satuna_extra_rules.toml --only drc --out build/signoff/satuna-extra-rules -j 4` on `rel13f`'s GDS, started at 03:43:58 beside sign-off; not ended when this was written (about six hours alone) |
| spare cells | the same 56 islands of 18 spare and 5 tie cells as `rel13b` (1,008 spares and 280 ties); `check_spares: passed` on the final database, so none was moved, resized or removed |
| mutants and coverage | sign-off's mutants 29 of 30 (96.667%) and 19 of 20 (95.0%), coverage 3 of 3 (`rel13f`); `make mutant-proofs` proves the write address bit 2 and `op_retire` mutants equal to the design |
| testbench | sign-off's twelve runs (bench 16 of 16, gatesim 24 of 24 on `rel13f`), and the nine runs of the repairs in `make bench` and CI |
| cover at the top level | `make bench-cover` (run `cover_bits`, about 90 s, in CI) reaches cover bits 15:10 and the saturation; `make unit-cover` stays in CI |

Large views of `rel13f` (build/chip and build/views, not committed;
runs/release_1_3f_views.sha1 holds their sums):

| view | bytes | SHA-1 |
|---|---|---|
| `satuna_chip.gds` | 163223406 | `6b734dc7453893953325b8bf0383d9c25f2301fa` |
| `satuna_chip.odb` | 189187221 | `4c9b43aa8211e5565dd407767cfbadad128342ff` |
| `satuna_chip.v` | 7908123 | `a3921efc743d022dbdf5a814133756fbb036c14f` |
| `satuna_chip_synth.v` | 11670437 | `cb7edc6b7068a58088fa937f42dda2c4d4326fe4` |
| `satuna_chip.pg.v` | 10026355 | `043e6e854b74a12585fd442dbe27e80232917313` |
| `satuna_chip_slow_1p08V_125C.spef` | 74099419 | `d0024b7a7ae7b617326b460312700de034f34f75` |
| `satuna_chip_typ_1p20V_25C.spef` | 74099416 | `b51c7a5474068c24c41e12575c033f7298115bd6` |
| `satuna_chip_fast_1p32V_m40C.spef` | 74099419 | `d66ec085555035260efe516e43dd53bf5ea96e45` |

The small views (Liberty per corner, LEF, SDC per mode) are `rel13f`'s in views/ (`make
views-commit`); its LEF and constraint files equal `rel13e`'s. The views of `rel13` to `rel13e`
are listed in runs/release_1_3_views.sha1 and runs/release_1_3b_views.sha1 to
runs/release_1_3e_views.sha1.

| target of release 1.1 | release 1.2 (`rel12`) | `rel13e` | release 1.3 (`rel13f`) |
|---|---|---|---|
| setup WNS func and mbist, slow, at least +0.170 ns; TNS 0 | +0.226 ns (typical +0.592, fast +0.347), TNS 0 | +0.165 ns, missed by 5 ps (typical +0.576, fast +0.326), TNS 0, slack 60 of 60; shift +1.997 / +5.235 / +7.104 ns | +0.277 ns, met (typical +0.581, fast +0.329), TNS 0, slack 60 of 60, goals met; shift +2.171 / +5.274 / +7.063 ns |
| hold at least +0.020 ns in every mode and corner | +0.193 / +0.116 / +0.050 ns in every mode | +0.179 / +0.109 / +0.053 ns in every mode (slow / typical / fast) | +0.189 / +0.111 / +0.051 ns in every mode (slow / typical / fast) |
| result bus: smallest slack at the pins at least 0.287 ns | 0.347 ns (setup, fast); setup 1.069 / 0.592 / 0.347, hold 0.397 / 1.531 / 2.170 ns | 0.326 ns (setup, fast); setup 1.053 / 0.576 / 0.326 ns, hold 0.473 / 1.580 / 2.209 ns | 0.329 ns (setup, fast); setup 1.057 / 0.581 / 0.329 ns, hold 0.462 / 1.567 / 2.200 ns |
| every `pix_clk` register and SRAM clock pin within 0.5 ns, slow (clock-targets) | 0.311 ns; fast 0.162 ns | 0.541 ns, missed (5,826 register pins 2.153 to 2.695 ns, the latest behind ECO round 1's clock buffer; SRAM pins 2.237 to 2.413 ns); fast 0.252 ns | 0.333 ns, met (5,826 register pins 2.139 to 2.472 ns; SRAM pins 2.214 to 2.446 ns); fast 0.187 ns |
| static IR within 1.6% per rail at 1.25 times virus power | VDD 5.43 mV (0.45%), VSS 5.24 mV (0.44%) | VDD 5.49 mV (0.46%), VSS 5.27 mV (0.44%) | VDD 5.50 mV (0.46%), VSS 5.27 mV (0.44%) |
| virus above imaging power, both reported | imaging 48.70 mW core, virus 58.15 mW core (1.19 times) | imaging 49.61 mW, virus 59.18 mW core (1.19 times) | imaging 49.60 mW, virus 59.18 mW core (1.19 times) |
| total and clock power against release 1.2; the spares' leakage | 76.28 mW, clock 17.15 mW | 77.56 mW (+1.7%), clock 17.89 mW (+4.3%), leakage 0.016 mW | 77.56 mW (+1.7%), clock 17.87 mW (+4.2%), leakage 0.016 mW |
| at most 6,144 table cycles a line | 5,512 at most (`virus`) | 5,512 at most (`virus`) | 5,512 at most (`virus`) |
| DRC 0 counted | 0 (drc 3 of 3), the kit's extra rules 0 | 0 counted (drc 3 of 3); the extra rules not run | 0 counted (drc 3 of 3); the extra rules not ended (see above) |
| LVS | 30 of 30 | 30 of 30 | 30 of 30 |
| strict antenna probe 0 markers | 0 markers at 0 gates | **missed**: 18 markers at 4 gates, none at an SRAM input; two standard cell nets at 202.4 and 200.5 | **missed**: 8 markers at 2 gates, none at an SRAM input; one standard cell net at ratio 200.4, within the 220 that may stand |
| scan-shift through both chains | 2,888 and 2,942 flops | 2,947 and 2,947 flops, scan-shift passed | 2,946 and 2,947 flops, scan-shift passed |
| xcheck, equiv | pass, 6 of 6 | xcheck pass, equiv 6 of 6 (5,900 registers), crossings 15 of 15 | xcheck pass, equiv 6 of 6, crossings 15 of 15 |
| cells within the ceiling; die area within the goal | 48,726 logic, 64,111 placed, 56.79% | 48,968 logic (size 2 of 2), 65,820 placed, 57.46% routed (53.53% at the floorplan), cell area 939,375 um2; die 4,240 x 1,897.56 um, 8,045,654 um2 (goals 2 of 2); wire 3,689,393 um, 462,734 vias | 48,968 logic (size 2 of 2), 65,999 placed, 57.53% routed (53.53% at the floorplan), cell area 942,024 um2; die 4,240 x 1,897.56 um, 8,045,654 um2; wire 3,692,664 um, 463,664 vias |

In `rel13f` the setup at slow is the path from `core.matcher.records.word[1]` to
`core.transmitter.drops[0]`, and the fast-corner hold is `cloud_labels.resolve_b_root[2]` into
`parent_cloud`'s A_DIN[2]. The interface gives the released layout's `pix_clk` high time
bound.

### Open in release 1.3

- The strict antenna probe passes on `rel13f`'s GDS (no marker at an SRAM input), but misses
  its target of 0 markers: it lists one net outside the SRAMs at a ratio of 200.4 (a scan
  flip-flop in `count_records`). Sign-off's antenna check passes it, and no step of the flow
  adds a diode there. The ECO step's estimate (flow/sram_antenna.py) flags at 150, a figure that
  is not tied to a measured margin against the strict deck, and it reads SRAM inputs only.
- Three of the 368 diodes at the gates that the SRAMs drive lie 21.5, 22.3 and 23.1 um from
  their gates' pins after legalization; the diode script lists them and does not fail.
- The diode step lets registers beside the SRAM pins move aside on their leaves while the tree's
  cells stay in place: 15 of 6,196 clocked cells moved in `rel13f`, the farthest 18.5 um.
- The kit's extra rules in full have not ended on the GDS of `rel13f` (about six hours alone on
  the machine). Release 1.3 becomes the released design only when they end with no counted
  marker on the GDS of its last clean run.
- The routing check's 'tool:' row stands for `satuna` (signoff 1.6d, tried again in `rel13f`);
  `make signal-layers` stands in.
- The routed database misses before the ECO rounds: `rel13f`'s starts at +0.186 ns of setup
  and -0.075 ns of hold (`scan_en` into SCE pins in shift mode) in sign-off's timing, and two
  ECO rounds bring it to +0.277 and +0.051 ns.
- The ECO round's own timing prints setup misses that sign-off does not see (-0.621 ns at the
  start of `rel13f`'s round 2). They come from the flow's constraints with `scan_en` free at
  the functional period, and the repair's worst endpoints are result bus registers' SCE pins,
  which sign-off times only in shift mode. The round trusts sign-off's checks, so the figures
  change nothing, but the printout misleads.
- The nine runs of the function repairs (`long_runs`, `short_ids`, `short_match`,
  `id_restart`, `lost_records`, `short_frames`, `cut_frames`, `cut_lines`, `line_y`) run in
  `make bench` and CI only:
  sign-off's bench takes at most twelve runs, so its coverage, mutants and gate-level
  simulation do not see them.
- The issue's own input for the long runs (four frames right after `rst_n`) passes in the
  simulator even before the mend, because the SRAM models start at zero. `long_runs` fails
  before the mend only on its frames with small components on lines 0 and 1, which leave
  child pointers in the freed labels' parent words.
- `short_ids` fails before the mend only where pixel 4 of the line after the short line comes
  11 cycles early; with it at the limit the closure comes 6 cycles before the next frame.
- The bound of six open lines in the shadow match holds for input that never overflows the
  labeler's four-entry queue. The interface's rule on pixel 4 is stated line by line, so a
  string of lines under five pixels after a short line is not covered (known limits above).
- The count of lost records in the shadow match is shown to stay below 128 by an argument and
  an assertion that every run checks, not by a proof.
- The model refuses a first frame marker after a reset whose own pixel is dropped, when lines
  follow it. The interface's section Sample bus states what the design does with those lines,
  and no run covers the case.
- The `smp_rx` unit bench's random faults never cut a frame marker's own pixel with its
  default seed, so only its directed section checks the line numbers around such cuts.
- Where the line number wraps within one frame (over 4,096 lines), the model takes a box's y
  from the smallest and largest line numbers. The specification does not say what the box
  holds there, and no run has such a frame.
- A `mbist_en` rise within an edge's setup and hold window can take one edge more; that is
  reasoned from the synchronizer, not simulated.
- The mutant proofs assume a start from zeros and whole-cycle resets. The control of the
  `op_retire` proof fails with a trace at step 6,118 only with every input but the row
  buffer's read data held to one sequence, and on the compare of a register, not of an
  output port. Sign-off now numbers the write address mutant 14 (13 in `rel13`).
- The metal-only ECO rules of section Spare cells (no added cell, frozen placement, used
  spares listed) and the review's serious findings S2 and S3 are covered by the rules and the
  spare check only; no ECO that uses the spares has run.
- The fault coverage is a random-pattern lower bound with the SRAMs opaque and one capture
  cycle; no test pattern generation is run.
- check_floorplan holds the islands to the specification's 44 grid places and 23 cells an
  island, so a change of the grid needs the check changed with it.

## Release 1.2 (ECO 1)

ECO 1 adds the frame's cloud cover to bits 15:0 of the frame summary's second word (Satuna-CSE
interface, section Records) as a functional ECO on release 1.1's routed database. This
section describes commit 6a6ff41, whose make targets it names. From release 1.3 the RTL holds
the cover, eco/ stays as the ECO's record, and the targets and the ECO's sign-off
configurations are gone from the tree. Release
1.1's RTL, flow, constraints, testbench and cases stay as they are, and make rebuilds that
release first. The change lives in eco/: the RTL, model, testbench and case patches in
eco/eco1, which `make eco1-src` applies to a copy under build/eco1/src; eco/cone.py, which
takes the changed cones from a synthesis of that copy with release 1.1's settings;
eco/eco1.tcl, the stage on the routed database; eco/eco1_round.tcl, release 1.1's timing
round with every release cell held in place; and eco/clock_loads.tcl, which stops ahead of
every timing round where a clock net carries more than 8 loads (`make eco1-stop-check` shows
it stop on a database with a leaf of nine). The ECO's sign-off configuration is
signoff/satuna_eco1.toml, with the locked limits, a frozen table against release 1.1's final
database and the ECO's goals (cells_moved 0, cells_added at most 1,060, twice the estimate).
`make signoff` builds release 1.1's chip, signs off ECO 1 on it (`make eco1-signoff`: the
stage, the timing rounds, the GDS, sign-off of `satuna_eco1` and the own checks on the ECO's
views) and then signs off release 1.1.

**ECO 1 is not signed off.** Its clean run `rel12` gave SIGNOFF OPEN for both levels, with
routing's 'tool:' row of release 1.1 the only open item. Sign-off's release run on the ECO's
views gave SIGNOFF FAIL on that row alone, since a release lets no pending row stand. The
kit's extra rules in full ran on the ECO's GDS in the next session, on `rel12`'s returned
build folder, and every part ended with 0 counted markers (`PASS drc 3 of 3 items passed`).

| item | value |
|---|---|
| design files | commit 01428d9: release 1.1's files (commit cd5bc60) with eco/, mk/eco1*.mk and signoff/satuna_eco1.toml; the later commits add only records, the picture and the targets that hold the views to their sums (`make eco1-hold`) |
| clean run `rel12` | `make signoff SIGNOFF_CORES=8` in a fresh clone of 01428d9 with `build/` a link to a new, empty folder, from 22:48:40 on 2026-12-23, sign-off 1.6d, nothing else beside it (runs/eco1.rst, section Clean run rel12) |
| its verdicts | `SIGNOFF OPEN satuna_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults` and `SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults` (printed at 02:48:12 on 2026-12-24); record 20 of 20 in both, release 1.1's rebuilt 7 of 7 |
| ECO stage and rounds | the stage (628 s, 6.3 GB) added 658 cells and swept 176; the first round resized two release buffers in place, took one resize back where it overlapped a held cell and rerouted 16 nets; the second found nothing to mend, so the views come from `eco1_t1` |
| frozen | 11 of 11 passed, the grid's top metals and their vias kept: cells added 659 (goal at most 1,060), removed 176, resized 2, moved 0 (goal 0), nets rerouted 1,367 |
| ECO time against a full rebuild | 35.5 minutes from release 1.1's routed database to the ECO's views (synthesis of the copy, cones, stage, two rounds, GDS), against 60 minutes for release 1.1's whole flow from an empty folder, on 8 threads; each level's sign-off about 52 minutes |
| release run | `signoff run signoff/satuna_eco1.toml --release --out build/signoff/satuna_eco1-release -j 8` on the ECO's views of `rel12`, held first to runs/eco1_views.sha1 (`sha1sum -c`, all four OK), 02:51:29 to 03:47:03 on 2026-12-24 (3,343 s, 25.5 GB), beside release 1.1's last own checks and the strict antenna probe |
| its verdict | `SIGNOFF FAIL satuna_eco1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults`, on the 'tool:' row of the bond-pad ports alone; frozen 11 of 11, record 20 of 20, and every figure equal to the clean run's but the RTL simulation's time |
| the kit's extra rules in full | `make eco1-hold` (all four views OK against runs/eco1_views.sha1), then `make eco1-extra-rules SIGNOFF_CORES=10` (`signoff run signoff/satuna_eco1_extra_rules.toml --only drc --out build/signoff/satuna_eco1-extra-rules -j 10`) on `rel12`'s returned build folder, alone on the machine, from 04:09:34 on 2026-12-24 (runs/eco1.rst, section The kit's extra rules): main deck's back end 811 Pad.fR markers inside the kit's pad cells (noted, not counted, as in releases 1.0 and 1.1); front end, wells, density, LU.a, LU.d, LU.d1 and the extra back end 0 markers (all ended by 05:12:06); the latch-up part LU.c and LU.c1 (15,347 s in the deck, ended 08:49:37) 0 markers; the extra front end (20,158 s in the deck, ended 10:09:49) 0 markers; verdict `PASS  drc          3 of 3 items passed, 21623 s` and `SIGNOFF PARTIAL satuna_eco1 (not signed off): 1 passed; not run: lock, design, ...`, exit 0, at 10:09:55 (21,625 s, 6.5 GB peak) |
| strict antenna probe | `make antenna-strict CHIP_DIR=build/eco1/chip OWN_DIR=build/eco1/own_checks` on the ECO's GDS of `rel12`, 02:51:32 to 03:34: `antenna-strict: 0 markers at 0 gates`, PASS (2,546 s, 3.9 GB, one thread) |
| specification and review | doc/spec.rst section ECO 1: frame cloud cover; doc/design_review.rst section ECO 1 review, six findings, two of them serious (soft reset in mid-frame, a frame marker between the summary's two writes), each with the run that covers it |
| testbench | `make eco1-bench` (also run by CI): 12 top-level runs (a new run `cover`) and 9 unit runs of `res_tx`; saturation at 64 x 65,535, the frame after a held count and a marker on the held count are unit runs; every planted fault of the spec's table fails them |
| setup in the new logic | +0.022 ns in trial `eco1b`, from a gate placed 360 um from its register and a 20-gate ripple; two attempts in the stage (placement by nets, split buffers at the release's drivers, repair of the new nets, repeaters over 200 um) gave +0.891 ns at slow in `rel12` (`make eco1-new-slack`), so the RTL and the cones' mapping were left as they are (runs/eco1.rst, section Setup in the new logic) |

![ECO 1's cells and nets in rel12](doc/img/eco1_cells.png)

The picture is `make eco1-picture` on `rel12`'s final database: the ECO's 659 cells and every
net with a new cell on it, drawn from driver to loads, in the channel above `proj_table` and
`rec_fifo`. The picture at the top is the whole GDS of `rel12`'s ECO; trial `eco1e`'s GDS,
equal to it but for the stream date, draws to the same bytes.

Large views of `rel12`'s ECO (build/eco1/chip, not committed; runs/eco1_views.sha1 holds their
sums):

| view | bytes | SHA-1 |
|---|---|---|
| `satuna_chip.gds` | 162711962 | `cbd78c623c9326fe8d8999b6730691237d90eaee` |
| `satuna_chip.v` | 7750809 | `29ca2c9a521b21a106966d3fbef937c9c04c1e09` |
| `satuna_chip.odb` | 189720766 | `7eb9f5a6bd26b8b13d89e407a6ef446fcdf2531e` |
| `satuna_chip_synth.v` | 11822265 | `d4adff4828222ca8dc920c9ea485575a13974fec` |

The database and netlist equal trial `eco1e`'s byte for byte; its GDS differs by the stream's
date and the synthesized netlist by the build folder's name in its source attributes.
`rel12`'s release 1.1 views have `rel11`'s netlist (`satuna_chip.v` 202b745d) and every
sign-off figure of `rel11`.

| target of release 1.1 | release 1.1 (`rel11`) | ECO 1 (`rel12`) |
|---|---|---|
| every `pix_clk` register and SRAM clock pin within 0.5 ns, slow (clock-targets) | 0.280 ns | 0.311 ns (5,761 register pins with the 54 new ones, 2.162 to 2.473 ns; SRAM pins 2.243 to 2.426 ns); fast 0.162 ns |
| setup WNS func and mbist, slow, at least +0.170 ns; TNS 0 | +0.226 ns, TNS 0 | +0.226 ns (release 1.1's own path), typical +0.592, fast +0.347 ns, TNS 0; into the new logic +0.891 / +4.560 / +6.573 ns |
| result bus: smallest slack at the pins at least 0.287 ns | 0.346 ns | 0.347 ns (setup, fast); setup 1.069 / 0.592 / 0.347 ns, hold 0.397 / 1.531 / 2.170 ns (slow / typical / fast) |
| hold at least +0.020 ns in every mode and corner | +0.050 ns | +0.050 ns; func, mbist and shift +0.193 / +0.116 / +0.050 ns; into the new logic +0.545 / +0.292 / +0.157 ns; shift setup +2.527 / +5.508 / +7.226 ns |
| power and clock power against release 1.1; virus above imaging; IR within 1.6% | 75.87 mW, clock 16.99 mW; IR 5.41 mV (0.451%), VSS 5.22 mV | 76.28 mW, clock 17.15 mW; IR VDD 5.43 mV (0.45%), VSS 5.24 mV (0.44%); power-compare imaging 48.70 mW core, virus 58.15 mW core (1.19 times) |
| throughput: at most 6,144 table cycles a line | 4,135 (`workload`), 5,512 at most (`virus`) | 4,135 (`workload`), 5,512 at most (`virus`), 4,099 (`cover`) |
| DRC, LVS | 0 counted markers, 30 of 30 | 0 counted markers (drc 3 of 3 without the extra rules in `rel12`; 811 Pad.fR inside the kit's pad cells not counted), 30 of 30; the kit's extra rules in full: every part 0 counted markers (drc 3 of 3) |
| scan chains, scan-shift, xcheck | 2,888 and 2,888 flops, pass | 2,888 and 2,942 flops (2,887 and 2,942 shifts), pass |
| cells, utilization | 48,652 logic, 63,628 placed, 56.61% | 48,726 logic, 64,111 placed, 56.79%; wire length 3,668,859 um |
| strict antenna probe | 0 markers | 0 markers at 0 gates (`make antenna-strict` on the ECO's GDS, 2,546 s) |
| function sign-off on the patched copy | (release 1.1's) | design 14 of 14, bench 16 of 16, coverage 3 of 3 (lines 98.59%, branches 97.83%), mutants 2 of 2 (93.3%, the three survivors of release 1.1), gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6 |

### Open in release 1.2

- Sign-off's routing check still counts the bond-pad ports (signoff 1.6d, tried again in
  `rel12` for both levels), so both levels keep the 'tool:' row in signoff/pending, with
  `make signal-layers` in its place (it passes on `rel12`'s ECO).
- All 54 new registers went into scan chain 1 (2,942 flops against 2,888).
- 4 of the 386 new gates and 21 of the 174 new buffers lie south of the SRAM row of
  `proj_table` and `rec_fifo`, at release drivers there, so their nets cross the row. The
  stage's repeaters and the rounds carry them, but the placement does not keep a cone on one
  side of a macro row.
- The placement view of the stage read the long nets across that row up to 1.76 ns better
  than sign-off (runs/eco1.rst), so its slack at placement is no forecast of sign-off's.
- The top-level bench checks covers up to 1,023 only; bits 15:10 and the saturation are
  checked by the unit bench alone, which sign-off's mutants do not run (doc/spec.rst, ECO 1,
  Verification).
- A note from the review for the payload side: with a divisor of 64, the cover of a 4,096-line
  frame saturates at half cloud.

The documents describe release 1.1, except the sections named ECO 1 in doc/spec.rst and
doc/design_review.rst and the cover field in the interface's Records, which describe ECO 1
(release 1.1 sends 0 in that field).

## Release 1.1

Release 1.1 keeps release 1.0's RTL (frozen at 2e802c1), outline, pads, SRAMs,
`NUM_UNITS`, constraints and targets, and changes the clock structure and the margins: the
registers of the channel above the second SRAM row get a tree of their own, fed round the
row's west end; the leaf buffers are sized to their load; clock sinks far from their tree
net take it through a buffer of their own; the forwarded clock's tap is placed by
single-corner timing of the result pins; hold is repaired in rounds at the tree stage and
to 0.05 ns in every mode and corner by the ECO rounds; and each SRAM input gets an antenna
diode before global routing (doc/spec.rst, sections Clock tree and Result bus window;
runs/clock_tree_1_1.rst, runs/result_bus_1_1.rst, runs/hold_repair.rst, runs/sram_diodes.rst).

| item | value |
|---|---|
| design files | commit cd5bc60: the flow of commit bb064bf, the Liberty models of its first clean run `rel11a` (commit d9e32a8) and the sign-off record's timing figures of `rel11a` (runs/release_1_1.rst) |
| clean run `rel11` | `make signoff SIGNOFF_CORES=8` in a fresh clone with `build/` a link to a new, empty folder, from 06:37:35 on 2026-12-23, sign-off 1.6d (runs/release_1_1.rst) |
| its verdict | `SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults`, printed at 08:41:28, with rebuilt 7 of 7 and record 20 of 20; its first clean run `rel11a` (bb064bf) failed rebuilt and record on the old Liberty models and one record figure, both since committed (runs/release_1_1.rst) |
| ECO rounds | one: the first round mended 23 hold checks of sign-off below 0.05 ns with delay cells and split the SPI clock's root net (16 loads); the second round's sign-off timing found no miss (setup +0.226 ns, hold +0.050 ns), so it wrote no database and the views come from `base_eco1` |
| release run | `signoff run signoff/satuna.toml --release --out build/signoff/satuna-release -j 8` on the views of `rel11`, 08:41:33 to 09:33:11 on 2026-12-23 (3,097 s, 23.8 GB), with the views held to the SHA-1 sums below first |
| its verdict | `SIGNOFF FAIL satuna (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults`, on the 'tool:' row of the bond-pad ports alone; record passed |
| the kit's extra rules in full | `signoff run signoff/satuna_extra_rules.toml --only drc -j 10` on the GDS of `rel11` itself (held first to SHA-1 `da404984`), from 10:39:46 on 2026-12-23 (runs/release_1_1.rst): main deck's back end 811 Pad.fR markers inside the kit's pad cells (noted, not counted, as in release 1.0); front end, wells, density, LU.a, LU.d, LU.d1, the extra back end and the latch-up part LU.c and LU.c1 (12,516 s, ended 14:30:01) 0 markers; the extra front end (16,171 s, ended 15:30:56) 0 markers; verdict `PASS  drc          3 of 3 items passed, 17472 s` and `SIGNOFF PARTIAL`, exit 0, at 15:31:01 |
| strict antenna probe | `make antenna-strict` on the GDS of `rel11`, 08:41 to 09:23: `antenna-strict: 0 markers at 0 gates`, PASS (2,502 s, 3.9 GB, one thread) |
| stage times | 123.5 minutes of serial steps from synthesis to the verdict on 8 threads, detailed route 27.9, the ECO round 17.2 and the second round's timing 3.8, sign-off 51.4, the own checks 91.4 beside it; `make signoff` ended at 09:24:07 with status 0 (runs/stage_times_rel11.txt) |

The pictures are the release's: the layout above, from the GDS of `rel11`, and
doc/img/clock_tree_rel11.png, its routed `pix_clk` tree (`make clock-picture`), in which the
band's tree stays in the channel above the second row and the long wires along the south edge
run from private buffers to the result bus registers' clock inverters.

![pix_clk tree of rel11](doc/img/clock_tree_rel11.png)

Large views of `rel11` (not committed, `make views`):

| view | bytes | SHA-1 |
|---|---|---|
| `satuna_chip.gds` | 162166038 | `da404984d4d94bf25c5de0ec0229e600d170e008` |
| `satuna_chip.v` | 7684074 | `202b745dc54445d52fc9f43103e3b11bcfaf1b51` |
| `satuna_chip.pg.v` | 9702408 | `a82011bb8e5900248a6e97a859bfe5c962e3adcd` |
| `satuna_chip_slow_1p08V_125C.spef` | 72866081 | `3b30262aec00d54c7fe5cecb04d67b51e1e3cfde` |
| `satuna_chip_typ_1p20V_25C.spef` | 72866078 | `78eb79ca0cfe9aafec0981ce6d6bf86ee03bc6db` |
| `satuna_chip_fast_1p32V_m40C.spef` | 72866081 | `d71063bd37dfc21e5cffcaf97c21256a3d39ef33` |

The netlists and the Liberty models of `rel11` equal `rel11a`'s byte for byte, and KLayout's
`strmcmp` finds the two GDS files equal shape for shape (exit 0); every GDS write stamps the
time, so `rel11a`'s GDS has another SHA-1 (`111e316ac3fe8e31630ebc54e84f8a9ae4f5ba00`).

| target of release 1.1 | release 1.0 (`rel1`) | release 1.1 (`rel11`) |
|---|---|---|
| every `pix_clk` register and SRAM clock pin within 0.5 ns, slow (clock-targets) | 1.375 ns | 0.280 ns (registers 2.158 to 2.438 ns, SRAM pins 2.243 to 2.416 ns); fast 0.163 ns |
| setup WNS func and mbist, slow, at least +0.170 ns; TNS 0 | +0.170 ns, TNS 0 | +0.226 ns (typical +0.591, fast +0.346, both on the result pins), TNS 0, slack 60 of 60 |
| result bus: smallest slack at the pins at least 0.287 ns | 0.287 ns (hold, slow) | 0.346 ns (setup, fast); setup 1.067 / 0.591 / 0.346 ns, hold 0.398 / 1.532 / 2.171 ns (slow / typical / fast) |
| hold at least +0.020 ns in every mode and corner | +0.000 ns (shift, fast) | +0.050 ns (func and shift, fast); func and mbist +0.193 / +0.116 / +0.050 ns, shift +0.193 / +0.116 / +0.050 ns; shift setup +2.821 / +5.741 / +7.419 ns |
| tree stage's hold repair converges, review-timing on the built tree | RSZ-0064 at -1.665 ns; SRAM input hold -0.247 / -0.118 ns, FAIL | SRAM input hold +0.123 / +0.096 ns built, +0.193 / +0.050 ns routed, PASS |
| antenna diode at each SRAM input; strict probe without a marker at an SRAM input | 78 markers on 9 SRAM inputs | 1,734 diodes; 0 markers (`make antenna-strict` on the GDS of `rel11`, 2,502 s, 3.9 GB) |
| power and clock power below release 1.0's; fewer hold cells; virus above imaging; IR within 1.6% | 84.39 mW, clock 25.22 mW; 1,452 hold cells; IR 6.17 mV (0.514%) | 75.87 mW, clock 16.99 mW; 650 hold cells (hold-cells: 627 from repair, 23 from the ECO); IR 5.41 mV (0.451%), VSS 5.22 mV; power-compare imaging 48.30 mW core, virus 57.75 mW core (1.20 times) |
| DRC, LVS | 0 counted markers, 30 of 30 | 0 counted markers (drc 3 of 3), 30 of 30 |
| cells, utilization | 48,652 logic, 62,568 placed, 57.22% | 48,652 logic, 63,628 placed (with 1,734 diodes and 12 private clock buffers), 56.61%; wire length 3,618,393 um |

### Open in release 1.1

- Sign-off's routing check still counts the bond-pad ports (signoff 1.6d, tried again on `rel11a` and `rel11`, and on `rel11`'s views in a run of its own on 2026-12-23): the 'tool:' row of
  release 1.0 stands, with `make signal-layers` in its place (it passes on `rel11`).
- The ECO splits a clock net over the fanout limit of 8 under buffers of its own, and it
  counts antenna diodes as loads, as sign-off's fanout check does. In `rel11` it split only
  the SPI clock's root net (16 leaves from the tree builder, each one stage deeper, so the
  SPI tree stays balanced). Where detailed routing puts diodes on a shared `pix_clk` tree
  net, the split still delays part of the tree, as in `c3`; the private buffers keep long
  wires off shared nets, but no check of the flow stops such a split.
- The tree stage forecast 0.391 ns as the result bus's smallest slack at sign-off, and
  sign-off gave 0.346 ns (fast corner, setup): the allowance is the mean of two runs
  (runs/result_bus_1_1.rst). The right half south of the second row still arrives about
  0.08 ns after the left half at global route; the window had room, so the branch buffers
  were not rebalanced.
- runs/signoff.csv holds the timing figures of `rel11a` and the power, area and wire length
  of `c3`, which lie within 2% of `rel11`'s; the record check passed on them.
- Every own check of `rel11` passed (scan-shift, xcheck, power-compare, floorplan-targets,
  clock-targets, review-timing, signal-layers, hold-cells, ir-maps, check-views), and `make
  signoff` ended with status 0. `make antenna-strict` is not among them, since it takes 40
  minutes, and ran after the verdict (0 markers).

## Release 1.0

| item | value |
|---|---|
| design files | commit 10212a1: the RTL of commit 2e802c1 and the flow, constraints, GDS recipe and sign-off configuration of run base3 (runs/signoff_base3.rst), with the Liberty models in views/ as `make views` writes them since commit 024b1f7 |
| clean run `rel1` | `make signoff SIGNOFF_CORES=8` in a fresh clone with `build/` a link to a new, empty folder, from 13:55 to 16:47 (verdict at 16:05:30) on 2026-12-22, sign-off 1.6d |
| its verdict | `SIGNOFF OPEN satuna (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults`, printed at 16:05:30; `record` held its 20 figures to runs/signoff.csv |
| release run | `signoff run signoff/satuna.toml --release --out build/signoff/satuna-release -j 8` on the views of `rel1`, 16:08:35 to 17:04:20 on 2026-12-22, with the views held to the SHA-1 sums below first |
| its verdict | `SIGNOFF FAIL satuna (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults`, on the 'tool:' row of the bond-pad ports alone; record passed, and every figure equals the clean run's |
| the kit's extra rules in full | `signoff run signoff/satuna_extra_rules.toml --only drc -j 10` on the GDS of `rel1` in its build folder (SHA-1 equal to the release GDS), from 21:42 on 2026-12-22 to 03:17 on 2026-12-23: `PASS drc 3 of 3 items passed, 20087 s`, every part ended with 0 counted markers (main deck's back end: the 811 Pad.fR markers inside the kit's pad cells, noted and not counted); the latch-up part LU.c and LU.c1 took 4.3 hours and the extra front end 5.2 hours on one thread each (runs/release_1_0.rst) |
| stage times | 130 minutes of serial steps from synthesis to the verdict on 8 threads, detailed route 24.0, the two ECO rounds 30.6, sign-off 55.9, the own checks 95.0 beside it (runs/stage_times_rel1.txt) |

The clean run before `rel1` (run `rel1a`, from commit 26398dc at 12:42) built the same
databases, and its views differed from the committed Liberty models only in the order of
their timing groups, which sign-off's rebuilt check failed. The models were committed again
as built (commit 10212a1), and `rel1` started from that commit (runs/release_1_0.rst).

The large views of `rel1` are not committed. `make views` prints these sizes and sums, and
every GDS write stamps the time, so a rebuild of equal shapes has another SHA-1 (compare
two GDS files with KLayout's `strmcmp`).

| view | bytes | SHA-1 |
|---|---|---|
| `satuna_chip.gds` | 161624288 | `3dea3d43113b8d0ee9d2e2005c32c92e42128353` |
| `satuna_chip.v` | 7769600 | `2c0d59692f621ff56a25969577229037f5422634` |
| `satuna_chip.pg.v` | 9672559 | `2f558b6207f4be12d4c9da721e71e28a7bd96dc6` |
| `satuna_chip_slow_1p08V_125C.spef` | 72818195 | `6241cb306860182cdc9e1193f3f47aa8a5a127ce` |
| `satuna_chip_typ_1p20V_25C.spef` | 72818192 | `cb82cb124087d50a82cb92ae92953daf963b0a39` |
| `satuna_chip_fast_1p32V_m40C.spef` | 72818195 | `a305a8bf147776f58bb82c2bd92e46f5f4e234a1` |

### Targets and results

Figures come from the run named in the last column: `ci` is `make ci` at the commit of this
README, and `rel1` the release 1.0 clean run, judged by its sign-off run and the own checks
beside it. Runs base3 and base3/eco2 built the same databases from the same design files
(runs/signoff_base3.rst), and earlier runs are in runs/signoff_final.rst (base2/eco2).

| target | specification | result | run |
|---|---|---|---|
| clock | 100 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns setup uncertainty | func and mbist: setup WNS +0.170 / +0.649 / +0.390 ns (slow / typical / fast; the last two on the result bus pins, registers +3.656 / +4.048 ns), hold +0.174 / +0.093 / +0.052 ns; shift (25 MHz): setup +2.423 / +5.474 / +7.214 ns, hold +0.091 / +0.033 / +0.000 ns; TNS 0 everywhere (slack 60 of 60). Worst setup: the shadow plane's parent read register to its label entry table, 31 cells | rel1 (signoff slack) |
| clock tree | fanout 8, clock slew 150 ps at typical, port registers within 0.5 ns of the mean | clocks 21 of 21 pass; clock-targets: registers at 2.562 ns mean with 1.375 ns spread (slow), 1.230 ns and 0.999 ns (fast); SRAM clock pins at 2.568 and 1.222 ns mean; tree widest net 8 loads | rel1 (signoff clocks, clock-targets) |
| result bus | 1.0 ns hold, 5.0 ns setup against `res_clk` at the pins | setup / hold slack 1.154 / 0.287 ns slow, 0.649 / 1.462 ns typical, 0.390 / 2.123 ns fast | rel1 (signoff slack, check-views) |
| SPI | `spi_miso` 45 ns output delay against `spi_sclk` | setup / hold slack 47.51 / 6.07 ns slow, 51.65 / 2.30 ns fast | rel1 (review-timing, check-views) |
| SRAM input hold | met with the macros on the register tree | +0.174 ns slow, +0.052 ns fast on the routed database; -0.247 ns slow, -0.118 ns fast on the built tree (a listed miss) | rel1 (review-timing) |
| throughput | at most 6,144 table cycles a line for any mask | 5,512 at most (virus) | rel1 (signoff bench) |
| cells | about 32,000 (estimate), at most 64,000 | 48,652 logic cells with NUM_UNITS = 4 (102,909 with buffers and ties), 62,568 placed cells (cell area 0.930 mm2) | rel1 (signoff size, placement) |
| utilization | 53% at the start | 53.32% at the floorplan, 57.2% routed | rel1 (floorplan-targets, signoff placement) |
| die | set by the south pad row; goal at most 8,050,000 um2 | 4,240 x 1,897.56 um (8,045,654 um2), 70 pads in the specification's order, nine SRAMs | rel1 (floorplan-targets, signoff goals) |
| routing | no overflow, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations; every routed signal and clock wire on Metal1 to Metal5 (signal-layers); sign-off's routing check fails only on the ports, which lie on the kit's TopMetal2 bond pads | rel1 (signoff routing, antenna, signal-layers) |
| static IR drop | at most 1.6% at power-virus power | 6.17 mV, 0.51% of 1.2 V, on VDD (VSS 5.96 mV) at the virus run's imaging window, typical corner; maps by make ir-maps with the 20 worst instances per rail | rel1 (signoff ir, ir-maps) |
| power virus | draws more core power than imaging | sign-off's virus run over its imaging window 84.39 mW with pads (18.95 mW); power-compare: imaging 56.85 mW core (14.77 mW pads), virus 66.34 mW core (18.95 mW pads), 1.17 times | rel1 (signoff power, power-compare) |
| scan | two chains, shift through every chain, no unknown output after reset | chains of 2,888 flops (chain 0 shifts in 2,887, for its ten falling-edge flops), each ending on a flop with a reset; scan-shift and xcheck pass on the final netlist | rel1 (scan-shift, xcheck) |
| memory BIST | passes in simulation of the final netlist | gatesim 22 of 22, memory BIST included, on the synthesized and the final netlist | rel1 (signoff gatesim) |
| testbench | every run passes, 90% line and branch coverage, 85% and 70% of mutants caught | 11 of 11 runs; lines 98.6%, branches 97.3%; mutants 28 of 30 (93%) and 19 of 20 (95%) | ci, rel1 (signoff bench, coverage, mutants) |
| equivalence, crossings | final netlist equal to the synthesized one and to the RTL; every crossing listed | size, structure, equiv, rtl (6 of 6) and crossings (14 of 14) pass | rel1 (signoff logic) |
| DRC, LVS | no violation, density after fill | LVS 30 of 30 items. DRC without the extra rules: 0 counted markers; back end only the 811 Pad.fR markers where a bond pad meets its I/O cell, inside the kit's cells, which sign-off notes and does not count; front end, wells and density 0; the GDS matches the database. The kit's extra rules in full: every part ended with 0 counted markers (sign-off's drc 3 of 3 in that run). | rel1 (signoff drc, lvs), rel1 (extra rules) |

### Open

- Sign-off's routing check counts the chip's ports, and every port of a padded chip lies on
  the kit's bond pad (`bondpad_70x70`, TopMetal2), so `top_layer` fails with 54 nets above
  Metal5 although no net has a routed wire there (sign-off 1.6d, runs rel1a and rel1, as on
  base2 and base3). The row in signoff/pending starts with 'tool:', and the project's
  `make signal-layers` stands in: it counts every routed signal and clock wire by layer and
  fails on one above Metal5. It passes on rel1 (62,704 nets, 102 port shapes on TopMetal2).
  Sign-off's release bars let no pending row stand, so this row alone fails the release run.
- The kit's antenna rules, counted without the credit for a driver that only a higher
  metal joins, find 9 inputs inside the SRAM macros (`feat_cloud` 3, `feat_shadow` 2,
  `parent_cloud`, `parent_shadow`, `proj_table`, `bt_lut`) with a cumulative metal ratio
  of 215 to 264 against 200 (Ant.b, 78 markers over the metal steps). The run was a probe
  outside sign-off on the GDS of rel1 (runs/release_1_0.rst). Sign-off's antenna check,
  which reads the LEF abstracts, passes. The kit's antenna deck as shipped, run the same
  way on the same GDS (47 minutes on 4 threads, 7.0 GB), gave 0 markers. The fix is an
  antenna diode beside each SRAM input before global routing, a flow change that is not in
  this release; the release 1.1 candidate has it (0 markers).
- review-timing fails on the built tree: SRAM input hold is -0.247 ns (slow) and
  -0.118 ns (fast) on `row_buf`'s data inputs in `4_cts.odb`, because hold repair after the
  tree stopped short (RSZ-0064). Repair at global route mended it, and the routed database
  passes (+0.174 and +0.052 ns), as does sign-off's hold (rel1). The release 1.1 candidate
  repairs hold in rounds at the tree stage and ends it without RSZ-0064.
- Clock spread: `pix_clk` registers arrive from 2.151 to 3.526 ns at the slow corner
  (1.375 ns spread, clock-targets on rel1; base2 had 0.959 ns). The branches of the tree's
  right half cross the second SRAM row, which no layer crosses upright over the macros, so
  the router takes them round its ends (runs/clock_spread.rst). Timing is met with it, but
  it costs hold cells and clock power. The fix needs a channel through the row or an own
  trunk, a floorplan change that was not built. The release 1.1 candidate gives the
  channel above the row a tree of its own (0.496 ns in run c3).
- Hold margins are thin at the fast corner, with the specification's 50 ps uncertainty
  inside them: shift mode +0.000 ns on the scan hop from `core.spi.req_addr[2]` to
  `core.registers.command_addr[5]` (0.29 ns of skew between the SPI flip-flops and the
  register file, and flow/eco.tcl mends other modes' hold misses only below zero), and func
  mode +0.052 ns at `rec_fifo`'s data inputs (the SRAM's own hold time). They are not mended
  in this release. The release 1.1 candidate holds every mode and corner to +0.043 ns.

## Status

RTL freeze: commit 2e802c1. It changed two wrappers after the first freeze (b2aaac2),
because the sign-off of an earlier layout failed the reset crossing (synthesis merged the
first stages of two reset synchronizers) and shift-mode removal (a test bypass merged into
gates): the first stage now carries keep, and each test bypass is a library mux. Later RTL
changes need a reason from a report, a review or a failing test. Release 1.3 changes
rtl/res_tx.sv after the freeze, for ECO 1 (the frame's cloud cover), which release 1.2
released as a patch on release 1.1's routed database: the new base must hold the released
function (commit d8f6c95).

Known limits of the function, each with its reason:

- Labeler: the chain depth of 3 parent reads and the table cycles per line are measured on
  the model and the testbench, not proven. The number of labels in use past which a plane
  overflows is given in the specification, labeler section, Labels. The rule for
  the line after a short line (the Satuna-CSE interface, section Sample bus) is on its pixel 4, so a line of fewer than five pixels after a short line is not covered,
  and the testbench sends none.
- Shadow match: a line keeps at most 8 clouds and 8 shadows for matching; further closures
  lose their search and are counted in QUEUE_DROPS.
- Mutants: of release 1.1's three survivors, the mask packer's valid flag without reset is
  killed by run `resets` (a `rst_n` pulse shorter than a cycle in test mode), and the record
  FIFO's write address bit 2 and the labeler's `op_retire` without reset are proved to change
  no output by `make mutant-proofs` (doc/spec.rst, section Mutants). Sign-off's own proof
  does not finish on those two, so its mutants check still lists them as survivors.
- The power-virus run toggles every sample bit except the two that carry the class, and
  merges at every other pixel, the most that 8-connectivity allows.
- The "cloud flags" that the Satuna-CSE architecture puts in `cloud_stat` are not defined.
  The upper 16 bits of that table are written as zero and are read only by memory BIST.

## Using the repository

You need the tools of the machine image: Verilator, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Icarus Verilog, Python 3, the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is not part
of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command (run by .ci/run): the model's cases are current, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan and constraint checks, the kit's decks on the supply pad straps (`make strap-drc`), `signoff run --early` on the placed database, the unit runs of the frame summary's cover, the top-level run `cover_bits`, the mutant proofs, the fault simulator's known answers and bad inputs, the twenty-one runs of `make bench`, `make unit-mbist` and `make sync-inputs` |
| `make bench` | the twenty-one runs of the testbench under Verilator, about 50 s: the twelve of sign-off's bench (design.json, its limit) and nine more run by CI alone |
| `make unit-cover` | the nine unit runs of the frame summary's cloud cover (saturation and the runs around it), run by CI |
| `make unit-labeler`, `make unit-match-tx`, `make unit-front-control` | unit benches |
| `make unit-mbist` | the memory BIST controller's unit run: every operation held to March C-, a second run without `rst_n`, an SRAM fault that must flag `mbist_fail`, and `mbist_en` high at the reset release (run by CI) |
| `make sync-inputs` | the asynchronous inputs `rec_hold` and `mbist_en` each reach exactly one flip-flop in the RTL, the first stage of a `wrap_sync2` (run by CI) |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each saving its database under `build/flow/` |
| `make strap-drc` | the kit's main back-end and extra rules on the twelve supply pad regions of the floorplan |
| `make chip` | every stage to the routed database, up to five timing ECO rounds (`ECO_ROUNDS`; `ECO_FIRST_ROUND` goes on from a verified round) (each timed by `signoff run --only timing` first, and each writing a database only where sign-off still finds a miss or a hold check below 0.05 ns), and the GDS with seal ring, the kit's TopMetal fill, Metal1 to Metal5 fill as arrays of fill cells (scripts/metal_fill.py) and Activ and GatPoly fill (scripts/layer_fill.py), copied to `build/chip/` |
| `make views` | the hand-off views of `build/chip/` in `build/views/`: GDS, netlist with and without supply pins, LEF abstract, Liberty model and SPEF per corner, SDC per mode; `make views-commit` copies the small ones into views/, and `make check-views` holds them to sign-off's timing |
| `make signoff` | `make chip`, `make views`, then `signoff run signoff/satuna.toml` on 11 cores beside the project's own checks on 4 (scan shift through both chains, four-state reset check, imaging against virus power, floorplan and clock targets, review timing, signal layers, hold cells, fault coverage), then the IR maps, the views check and the time of every stage (build/stage_times.txt); `make signoff-views` does the same on views already built |
| `make spare-check`, `make spare-cells` | the spare cells of a database held to the floorplan's island list (`SPARE_ODB`); the hand-off view views/spare_cells.csv, the islands drawn on the final GDS and on a plan, the count by kind and their leakage |
| `make mutant-proofs` | the equivalence proofs of two mutants and their controls (about 5 minutes, run by CI) |
| `make bench-cover` | the top-level run `cover_bits`: cover bits 15:10 and the saturation (about 90 s, run by CI) |
| `make fault-coverage` | the random-pattern stuck-at coverage of the final netlist in full-scan test, the spares and the clock and reset trees counted apart (about 2.5 minutes, one thread); CI runs its known-answer netlists and its bad inputs |
| `make antenna-strict` | the kit's antenna deck made strict at run time (no credit for a driver that only a higher metal joins) on the final GDS, failing on a marker inside an SRAM; 63 to 93 minutes on one thread in release 1.3, run by hand |
| `make hold-cells`, `make clock-picture` | the hold cells of the routed database by origin; a picture of the routed `pix_clk` tree (`CLOCK_PICTURE_ODB`, `CLOCK_PICTURE_PNG`) |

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
