# Kildare-FDU

Kildare-FDU is the delay, beamforming and fringe-stopping block of a radio-telescope beamformer ASIC.
It takes 32 elements of a phased-array feed over 64 channels, corrects each element's delay as a
phase per channel, forms 16 partial beams with eight complex multiply-accumulate lanes, and removes
each beam's fringe rotation. It is one flat block, `fdu`, in IHP SG13G2 at 120 MHz, with nine SRAMs. A 133 MHz speed grade
(mode `func133`, `core_clk` at 7.5 ns) is in work for release 1.3: its timing passes in the working
build (run 024), and the release has not been made.
The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst).

![Placed fdu with its spare islands](runs/017-release.png)

The picture shows the placed cells of the base by unit, the nine SRAMs by name and the 99 spare
islands as black squares (each drawn at least 50 um wide). Cells that synthesis left without a unit
name take the unit of most of the named cells on their nets. It is drawn by `make release-picture`
(`flow/release_picture.py` and `flow/release_render.py`) from the base database of the release run,
run 017, and has the same bytes as the picture of run 015.

## Release 1.3, in work

Release 1.3 is to sign off both revisions in a second functional mode, `func133`, with `core_clk` at
7.5 ns (133 MHz), beside `func` at 8.333 ns for the 120 MHz part. It is **not released**. In the
working build of run 024 (flow of commit 49f3520) the base passes every sign-off check but the
record, which was then rewritten: `func133` setup +0.058 ns at slow, hold +0.026 ns at fast, 54.03 mW
at 120 MHz. Its ECO revision (run 025) passes every check but the record too, with `eco-xor` passed.
`make release` from a clean clone and the kit's extra DRC rules have not run. What has landed:

- The limits with the mode `func133` (commit 6717853), its SDC, both revisions' sign-off
  configurations with `func` first, and every exception read again at 7.5 ns: the crossing bound is
  now 7.0 ns, below the shortest functional period, and the reset bound of 6.0 ns still fits one
  cycle (the plan's Timing section).
- The hand-off views of `func133`, with their checks, self-tests (24 and 5 faults) and the trial top
  in both functional modes (commit 315d076).
- The timing plan: release 1.2 timed in `func133` (run 019: -0.465 ns in sign-off, 375 endpoints,
  all of them SRAM read paths, with the SRAMs clocked up to 0.47 ns after their capture registers),
  the endpoints grouped by kind (`scripts/path_groups.tcl`), the 20 worst paths
  (`runs/019-worst-paths.txt`, `scripts/worst_paths.py`) and the review findings R13-1 to R13-6 in
  [doc/design_review.rst](doc/design_review.rst).
- The flow at 7.5 ns with useful skew on the read paths (`flow/clock_skew.tcl`): capture registers
  off branch nets, each read SRAM on its own clock buffer fed from an earlier net, and stages ahead
  of capture leaves, within a skew budget; a 6.0 ns bound in the flow on the weight SRAMs' enables
  and addresses, which keeps room for the metal-only change; setup repair on the routed wires; and
  a final stage that fails on a net that extraction reads as partly unrouted and repairs a spare's
  tie net so reached (runs 020 to 022). Run 024 puts the capture-leaf stages again on the routed
  database (`flow/clock_skew_routed.tcl`, in the clock ECO stage), where the tree stage's
  placement estimate had stopped them short; that closed the last 0.022 ns.

The table below is from the sign-off runs of the working builds of runs 022 (flow of commit 602d4f4)
and 024 (commit 49f3520, run from the checkout at 3759e55); run 024 changed only run 022's clock ECO
stage. Neither is a release's:

| Slack (ns), 5% derate, specified uncertainty | Mode | Corner | Release 1.2 (run 019) | Run 022 | Run 024 |
|---|---|---|---|---|---|
| setup | `func` | slow | +0.368 | +0.811 | +0.891 |
| setup | `func` | typical | +2.370 | +2.519 | +2.517 |
| setup | `func` | fast | +2.805 | +2.914 | +2.912 |
| setup | `func133` | slow | **-0.465** | **-0.022** | **+0.058** |
| setup | `func133` | typical | +1.537 | +1.686 | +1.684 |
| setup | `func133` | fast | +1.972 | +2.081 | +2.079 |
| setup | `shift` | slow | +2.878 | +2.705 | +2.706 |
| setup | `shift` | typical | +4.031 | +3.995 | +3.995 |
| setup | `shift` | fast | +4.657 | +4.746 | +4.747 |
| hold | `func`, `func133` | slow | +0.251 | +0.228 | +0.220 |
| hold | `func`, `func133` | typical | +0.152 | +0.119 | +0.113 |
| hold | `func`, `func133` | fast | +0.056 | +0.033 | +0.026 |
| hold | `shift` | slow, typical, fast | +0.251, +0.152, +0.060 | +0.228, +0.119, +0.033 | +0.220, +0.113, +0.026 |

The current base and its ECO revision (runs 024 and 025, working build):

- Base: `SIGNOFF FAIL fdu: 29 passed; failed: record`, and the ECO revision: `SIGNOFF FAIL fdu_eco:
  30 passed; failed: record`, each before the record (`runs/signoff.csv`) was rewritten from these
  two runs. Every other check passed, among them DRC, LVS, equivalence, the bench, coverage,
  mutants, the gate-level simulation, power, IR drop, clocks, the port budgets, the crossings, the
  goals and, for the ECO revision, `frozen` (35 spares, no cell added or moved).
- Power on the sustained workload at 120 MHz, typical, `func`: 54.03 mW (base) and 54.04 mW (ECO)
  against 53.36 mW in release 1.2 and the goal of 57.0 mW; the base's clock 13.15 mW, sequential
  19.66, combinational 13.52, SRAMs 7.70.
- `make check-clocks`: `core_clk` skew 0.539 ns and insertion 2.298 ns at slow (limits 0.6 and
  2.7 ns); clock-pin slew 132 ps at typical (limit 150 ps); IR drop 0.076%.
- `make eco-xor`: PASS, nine metal and via layers differ, no base layer.
- The ECO revision's hold at fast is only +0.0006 ns, on a path through two spares into the FIFO
  SRAM's write data; the ECO script does not time hold. Its paths through the spare gates into the
  weight SRAMs' enables and addresses keep their room at 7.5 ns (+0.712 ns on run 022's base, run
  023), which the flow's 6.0 ns bound on those paths reserves.
- Hand-off views of both revisions (run 026): `handoff-check`, its self-tests and the trial top in
  `func` and `func133` pass.

Run 022's base missed `func133` by 0.022 ns (9 endpoints of `u_ct_bank0`'s read paths), which stood
in `signoff/pending` for both revisions until run 024; its other 28 checks passed. The 20 worst
paths of runs 019 and 022 are in `runs/019-worst-paths.txt` and `runs/022-worst-paths.txt`, and run
022's layout in `runs/022-layout.png`; run 024 changed only its clock ECO stage.

To rebuild an earlier release, clone the repository, check out its commit and run `make release`:
release 1.2 is commit aabf45d, release 1.1 commit 7f94f64 and release 1.0 commit f3f1dc7. Release
1.2's view checksums are below; those of 1.1 and 1.0 are in the README at commit c84d734.

What is open for release 1.3: `make release` from a clean clone with
`make compare-views` against a second build (the working build's view checksums are in run 026),
`make drc-extra` on both new layouts (about 3.6 h each), the release's view checksums, and the
integration notes' accuracy figures for the new views, which still come from run 009. In
run 024 the hold rounds of the clock ECO stage read extracted parasitics for the first time, and
hold at fast fell to +0.026 ns, which sign-off passed. The
clock ECO stage still routes a partly extracted net three times before the final stage repairs it,
which costs about 10 minutes a build. `.ci/run` passed on a fresh clone
of commit 3759e55 with an empty HOME (11 min 44 s); the later commits change comments, records and
notes only.

## Release 1.2

Release 1.2 cuts the power on the sustained workload from 63.76 to 53.36 mW in the base and from
63.77 to 53.37 mW in the ECO revision, under the goal of 57.0 mW, with every other target held. Release
1.2 is commit aabf45d, which run 017 built from a clean clone with `make release`:
`SIGNOFF PASS fdu: 29 passed` and `SIGNOFF PASS fdu_eco: 30 passed`, both under `--release`, with
every own check, hand-off check, self-test and trial passing, and the same layouts as the working
build of runs 015 and 016. Run 018 ran the kit's extra DRC rules on those two GDS files: 0 markers
on 862 rules in each. Later commits add records and documents only. The
RTL is still frozen at commit 508451b, and the testbench and its cases are as in release 1.1. The
only change to the design is the size of the clock tree's buffers:

- After the tree is built, its 374 dummy loads are removed, every leaf buffer starts at
  `sg13g2_buf_4` and steps up only where its registers would come later than the clock's latest
  register, and the branch buffers above the leaves step down to `sg13g2_buf_8` and then to
  `sg13g2_buf_4` where every register and macro below keeps that limit. Of 1,184 leaf buffers,
  1,148 are now `sg13g2_buf_4`, where all but the spare flops' were `sg13g2_buf_16`
  (`flow/clock_sizing.tcl`, the plan's Power section).
- Insertion delay is unchanged and skew falls from 0.577 to 0.482 ns on `core_clk`, because the
  branches above the lanes' clock gates, whose registers were the earliest, are the ones with
  most room. The worst clock-pin slew at typical rises from 62 to 128 ps, under the limit of 150 ps.
- The ECO revision is the same metal-only change on the new base: 36 spares and a spare diode, no
  cell added, moved, resized or removed, and the same nine masks, Metal1 to Metal5 and Via1 to Via4.

| Class, mW (sign-off `power`) | Release 1.1 base | Release 1.2 base | Release 1.2 ECO |
|---|---|---|---|
| Clock | 22.75 | 12.47 | 12.48 |
| Sequential | 19.76 | 19.65 | 19.65 |
| Combinational | 13.55 | 13.54 | 13.55 |
| Macro | 7.70 | 7.70 | 7.70 |
| Internal | 45.75 | 37.18 | 37.18 |
| Switching | 18.00 | 16.17 | 16.18 |
| Leakage | 0.016 | 0.015 | 0.015 |
| Total | 63.76 | 53.36 | 53.37 |

`make power-breakdown` splits sign-off's power run by unit and class (run 014 for release 1.1,
excerpt in `runs/014-power-breakdown.txt`). Clock gates on idle registers, gated spare flops and
cell power recovery were weighed and left out, since the goal is met without them.

Release 1.1 is commit 7f94f64 (runs 010 to 013): the spare islands and the metal-only ECO. Release
1.0 is commit f3f1dc7 (runs 008 and 009), whose ECO added 28 cells to the base's layers. To rebuild
either, clone the repository, check out its commit and run `make release`. Their figures and
checksums are in their own READMEs and run records.

## Targets and results

The figures below come from runs 015 (base) and 016 (ECO revision) in the working build at commit
aabf45d, whose layouts run 017 rebuilt from a clean clone. The extra DRC rules come from run 018.
Slacks are the worst over both modes at the stated corner. Release 1.1's figures are in run 013 and
release 1.0's in run 009.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Power on the sustained workload, typical, `func` | <= 57.0 mW | 53.36 mW | 53.37 mW | sign-off `power`, `goals` |
| Setup slack, `core_clk` 8.333 ns, 250 ps uncertainty, 5% OCV | >= 0 | +0.368 ns (slow) | +0.368 ns (slow) | sign-off `slack` |
| Setup slack, `out_clk` 10 ns, 300 ps uncertainty | >= 0 | met | met | sign-off `slack` |
| Hold slack, slow and fast | >= 0 | +0.251, +0.056 ns | +0.251, +0.056 ns | sign-off `slack` |
| Insertion delay, each clock | <= 2.7 ns | 2.284 ns `core_clk`, 0.652 ns `out_clk` (slow) | 2.283 ns, 0.652 ns | `make check-clocks` |
| Clock skew, registers and macro pins | <= 0.6 ns | 0.482 ns `core_clk`, 0.055 ns `out_clk` (slow) | 0.481 ns, 0.055 ns | `make check-clocks` |
| Clock-pin slew at typical | <= 150 ps | 128 ps | 128 ps | sign-off `clocks` |
| Port budgets (3.75, 4.2, 4.5, 4.0 ns) | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| Static IR drop, each rail | <= 3% | 0.066% (block alone, fed at every TopMetal1 strap) | 0.066% | sign-off `ir` |
| Utilization, 1.6:1 outline | 53% | 52.3% | 52.3% | sign-off `placement` |
| Die area, the outline fixed at RTL freeze | <= 3,795,800 um2 | 2,455.20 x 1,546.02 um = 3,795,788 um2 | same | sign-off `goals` |
| Cells (the specification's ceiling) | <= 64,000 | 41,776 logic cells synthesized, 59,094 placed, 2,376 of them spares | 59,094 placed | sign-off `size`, `placement` |
| Spare islands | every cell within about 150 um | 99 islands, 2.9% of the cell area, farthest cell 140 um | 37 spares used | `make check-spares` |
| ECO: cells added, moved, resized or removed | 0 (metal only) | | 0, 0, 0, 0; 102 nets rerouted | sign-off `frozen` |
| ECO: mask layers that differ from the base | metal and via only | | Metal1 to Metal5, Via1 to Via4 | `make eco-xor` |
| ECO: equivalence with the ECO RTL | proved | | proved | sign-off `equiv` |
| Frame cycles, sustained workload | <= 4,096 | 4,096 | 4,096 | bench `workload` |
| Routing layers | Metal1 to Metal5, supply on TopMetal1 | met | met | sign-off `routing`, `grid` |
| DRC, the kit's main rules, and LVS | clean | 0 markers, 12 of 12 | 0 markers, 12 of 12 | sign-off `drc`, `lvs` |
| DRC, the kit's extra rules | clean | 0 markers on 862 rules (run 018) | 0 markers on 862 rules (run 018) | `make drc-extra` |
| Coverage | 90% lines and branches | 99.1%, 98.7% | 99.1%, 98.7% | sign-off `coverage` |
| Scan shift, 8 chains | every chain returns its pattern | 8 of 8, 6,157 flops (99 spares) | 8 of 8, 6,157 flops | `make scan-sim` |
| Four-state check on the netlist, from unknown through reset | controls known, data known while valid | pass | pass | `make xcheck` |

## Hand-off views

`make handoff` builds each revision's views in `build/handoff/base` or `build/handoff/eco`. The
integration notes, [doc/integration.rst](doc/integration.rst), say how to use them and what each one
leaves out. `make handoff-check` holds the views to each other, to the final layout and to the
block's own timing, and `make handoff-check-selftest` shows it failing on damaged copies.
`make handoff-trial` reads the LEF and one model into a trial top in OpenROAD with the block placed
as a macro.

| View | Contents |
|---|---|
| `fdu.gds` | layout, as streamed by the flow |
| `fdu.lef` | abstract with every used layer blocked, and antenna figures on every signal pin |
| `fdu.v`, `fdu_pg.v` | final netlist, without and with supply connections |
| `fdu_func.sdc`, `fdu_func133.sdc`, `fdu_shift.sdc` | constraints of each mode, resolved on the layout (`fdu_func133.sdc` from release 1.3 on) |
| `fdu_<mode>_<corner>.lib` | timing model of each mode at slow, typical and fast, with supply pins and port limits |
| `fdu_<corner>.spef` | parasitics at slow, typical and fast |

The sha256 of each view of release 1.2, as run 017 built it from a clean clone (`make handoff-sums`).
A second build, the working build of runs 015 and 016, gave the same 15 checksums for each revision
(`make compare-views`, run 017):

| View | Base | ECO |
|---|---|---|
| `fdu.gds` | `9975cd1b30dbfd1a6059ad69c5aec43fe327f7d29ac0341ecdcbd8b05e3bfa3c` | `6aae3c4f674535d790abd106871c805900df89241335f3d1f3badf01770cd8cd` |
| `fdu.lef` | `2bb344f51a8dbfa13afaa7c65f3b09927af93d1fef00f38db4185c9007b564a6` | `2bb344f51a8dbfa13afaa7c65f3b09927af93d1fef00f38db4185c9007b564a6` |
| `fdu.v` | `e4084d0fab4c926d8b0f30c8ac90e4b9f91f200e77a3b81690316b3588049b9e` | `90e78e09eec299e155b646017593a1861c09d9ba52429c18368b044f15afca60` |
| `fdu_pg.v` | `406a91c5efdeef4228b950bd8863a62d9e5a88ff733556e110e44d02924741f6` | `eb8462fe3d182f551f0c01eed8c499a56ee944ae81c225943ed122d5914d04b7` |
| `fdu_func.sdc` | `59cf95341c062a4f4fd2dbd7948b5b20f5773ccb1fdff94aba3b170434fa5314` | `59cf95341c062a4f4fd2dbd7948b5b20f5773ccb1fdff94aba3b170434fa5314` |
| `fdu_shift.sdc` | `517b2c74a4b561e6a43f7506f194f9798899146965213eba8d3c1e03e8b70ed6` | `517b2c74a4b561e6a43f7506f194f9798899146965213eba8d3c1e03e8b70ed6` |
| `fdu_func_slow.lib` | `72e6998078c727f83d932c09fd03702233eccdb8fd93a9bd59e08c3cc2c69793` | `b4a667d81de8f0e51f69f2834408458eefe3447e609648a478f431a3e5abcb21` |
| `fdu_func_typical.lib` | `cade48312c8bb1e46b42b96702be15b9986f20e12c60b980c1eb8c8ddc10ce6f` | `673c03a3f1333fdf57557873a5a9bbe04c1bfaf2af42cdea127a635d3215ba47` |
| `fdu_func_fast.lib` | `f1ce1c61caf26185a635328653c958dd6a8d66c5512b2177f91baf2725f2b516` | `4edc3b917f607cb1303160593edb9b8b25e184220e395e207c291bba3dd22c29` |
| `fdu_shift_slow.lib` | `bcad3d1e5607f0c8842d8ee23ef173fb7397a12429d05548911a16219297cc32` | `96aa743e506070fcfbce4116541cdae4e0419fdf1544d705435c37422f2ae5ac` |
| `fdu_shift_typical.lib` | `bae40250c8408b8600929ab676493ffe4b3028f224df6e9e197c1f99e2333a3c` | `0cf15fb6292398785de17e51c9423b2094352930db4e241c7ee3ef713e775da5` |
| `fdu_shift_fast.lib` | `fe5e205dea8e019b4c76f4f221209c10d2f6cf98c32795e0a6a85005a94c7eb7` | `2fddf001b721d64c0e510d314f308487c73c41e80118ac904833a8f550257812` |
| `fdu_slow.spef` | `c1ae8e9477d60855b8912143c60aaf09808fce22699f4d91958bf5f9745fc3d6` | `09cdc29524d001ecc3c9ef4c3f26a6276d75bf5078f2ca75c5e9fd324a620d5d` |
| `fdu_typical.spef` | `b1b9591a070c1c8b06facae49e2f1bfd495357cf15165c7ff632e5b4131017f9` | `ef672696898121c442d3cbd5c931e35bb0ce1d79aba4c2995cf31c017c324eef` |
| `fdu_fast.spef` | `9324d3285eb1482ad77e5875f49117dcb943aca4dba1fddc98d0a646f348f4af` | `b8f9c46e6221bfc5c11eab11391ad32f85c7c9454d9522c740790734a4f3222f` |

The two revisions' LEF and constraints are the same, because the ECO changes nothing at the edge.
The checksums of releases 1.1 and 1.0 are in the README at commit c84d734.

## Status

Closed: the specification, the reference model, the RTL (frozen at commit 508451b), the
self-checking testbench with twelve runs, the constraints for `func` and `shift`, the flow to GDS
with scan, spare islands, clock trees, routing and a scripted clock ECO, the ECO revision as a
metal-only change on the spares (its RTL and testbench patches in `eco/`, its own reference trace
and its script on the frozen base database), release 1.0 (runs 008 and 009), and release 1.1
(runs 010 to 013): the spare islands, the metal-only ECO, the layer XOR that limits the ECO to metal
and via masks, the kit's extra DRC rules on both layouts, `make release` of both revisions from a
clean clone with its hand-off views, and the comparison of those views with a second build, and
release 1.2 (runs 014 to 018): the power breakdown, the clock buffer sizing, and both revisions
under the power goal of 57.0 mW with every other target held.

Open and known:

- Release 1.3 is in work and not released; what is open for it is listed in its section above.

- In a clean clone, sign-off's `lock` check is not applicable, since the specification's own copy
  of the limits is not beside a clone; it passes when run alone in the project's checkout.
- The two builds whose views were compared (runs 013 and 017) ran on one machine with one set of tools. A build on
  another machine has not been compared.
- The static drop is the block's own, with ideal supplies at its TopMetal1 straps. The chip's grid
  drop adds to it.
- The timing models carry no on-chip variation. At the slow corner the block under its 5% derate
  has less slack at its ports than the model shows, and the models' ideal edges leave out part of
  the specified drive (run 009, `make handoff-check`). The integration notes say how to hold that
  margin.
- Sign-off does not check density and does not look inside the kit's SRAM macros.
- The hand-off check measures the LEF's antenna figures again from the final DEF, which is written
  from the same database, so it is a second reading of the same data rather than an independent
  source. No chip-level route has used the figures yet.
- The 40 um channels between the weight macros of one row hold no spare island, and their far ends
  are up to about 200 um from one. No routed cell lies more than 140 um from an island.
- The 99 spare flops stay on the running clock and take 0.54 mW, with 0.21 mW more in their
  own leaf buffers (run 014). Gating them was weighed and left out.
- The worst clock-pin slew at typical is 128 ps against the limit of 150 ps. The clock ECO on the
  routed base moves distant sinks onto leaves without checking the leaf's size, so a later base
  change could use up that margin; sign-off's `clocks` check is what holds it.
- The clock sizing is judged with placement parasitics, which read the skew about 0.1 ns low. The
  routed skew is judged only by `make check-clocks` after the flow.
- 1,844 flops are clocked while their output changes in under 1% of their cycles (3.9 mW, most in
  the input parser's configuration and status registers), and the SRAMs' address and write-data
  inputs toggle while the macros are idle. Neither was changed, since the RTL is frozen and the goal
  is met.
- The RTL's assertions are not disabled during reset.
- The testbench's known weaknesses, and the mutants that survive, are listed for both revisions
  in the plan's Verification section.
- [signoff/pending](signoff/pending) is empty.

The first release of the RTL, whose port trace on the sustained workload every later base RTL must
repeat, is commit 63344ca. The base RTL has not changed since. The ECO's reference trace comes from
the ECO RTL as first landed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/fdu.toml` (base) and
`signoff run signoff/fdu_eco.toml` (ECO) counts as signed off, and a release needs it under
`--release`.

## Test command

    .ci/run

It runs `make ci`: the reference model's own test, sign-off's lock, design, bench, coverage and
mutant checks, the first release's trace check with its checks on an altered trace, the four-state
check with its fault, the DRC marker count's self-test, the same function and trace checks for the ECO revision with the faults of
its testbench's own checks, and the flow through placement with the floorplan check and
`signoff run --early` on the placed database.

## Building

| Command | Result |
|---|---|
| `make cases` | stimulus and expected results of every bench run, from the model |
| `make bench` | every bench run in Verilator |
| `make flow` | synthesis to detailed placement, timing, drop and picture, in `build/flow` |
| `make gds` | the routed block, its final database, netlist, SPEF and GDS |
| `make handoff` | the base revision's hand-off views in `build/handoff/base`: GDS, LEF, netlists, SDC for each mode, Liberty for each mode and corner, SPEF for each corner; with `REVISION=eco`, the ECO revision's in `build/handoff/eco` |
| `make handoff-check` | checks that the hand-off views agree in ports, outline, clocks, arcs, supplies, limits and antenna figures, and times each model against the block; `make handoff-check-selftest` shows it failing on damaged copies |
| `make handoff-trial` | the LEF and the slow model of `func` and of `func133` in a trial top, with the block as a macro; `make handoff-trial-fault` shows it failing on a model with plain supply pins |
| `make spares` | the base's spare islands, placed after global placement |
| `make check-spares` | checks each island's mix, ties, `dont_touch`, spare flops (register-tree leaf, core reset, scan chain) and reach; `make check-spares-selftest` shows it failing on damaged copies |
| `make power-breakdown` | sign-off's power run of the revision by unit and class, with clock buffers, idle flops, SRAM enables and drive strengths, in `reports/power_breakdown.txt`; `make power-breakdown-selftest` shows it failing on a power table that lost a row |
| `make release-picture` | the placed cells by unit, the SRAMs and the spare islands, in `build/flow/reports/release.png` |
| `make REVISION=eco gds` | the ECO revision: its RTL copy, its synthesis for the equivalence proof, and the metal-only ECO stage on the base's routed database, in `build/eco` |
| `make eco-xor` | XOR of the ECO's GDS against the base's, layer by layer; fails where a layer other than metal or via differs; `make eco-xor-selftest` shows it failing on a moved cell |
| `make compare-views VIEWS_B=DIR` | compares the hand-off views of two builds by checksum; `make compare-views-selftest` shows it failing on an altered copy |
| `make eco-bench` | every bench run of the ECO revision |
| `make signoff` | both revisions from a clean checkout to GDS, each sign-off run, the project's own checks and the hand-off views with their checks (1 h 35 min in run 007) |
| `make release` | the same with sign-off's release bars (2 h 39 min in run 017, beside two runs of `make drc-extra`) |
| `make drc-extra` | sign-off's `drc` check with the kit's extra rules, on `DRC_EXTRA_JOBS` cores (8 by default), for one revision (3 h 33 min on the base on 3 cores in run 018; its latch-up part runs on one core) |
| `make drc-extra-direct` | the kit's full deck run directly in KLayout, in deep or tiled mode, as a stand-in where sign-off cannot finish |
| `make ci` | the test command |

Each flow stage reruns only when the content of its inputs changes. `THREADS` sets the thread count
(4 by default). `build/` may be a link to a cache folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and its make targets |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated bench stimulus, expected results, the first release's trace and the ECO's trace |
| `eco/` | the ECO revision's RTL and testbench patches and its make targets |
| `designs/` | the ECO revision's design description for sign-off |
| `constraints/` | SDC for `func`, `func133` and `shift`, and the flow's own |
| `flow/` | OpenROAD and Yosys stages |
| `scripts/` | floorplan, clock, scan-chain, spare, hand-off, layer XOR, view and DRC marker checks, the hand-off's model and antenna scripts, the power breakdown and estimate, and the phase, DRC rule table and sign-off record generators |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table and records |
