# Kildare-FDU

Kildare-FDU is the delay, beamforming and fringe-stopping block of a radio-telescope beamformer ASIC.
It takes 32 elements of a phased-array feed over 64 channels, corrects each element's delay as a
phase per channel, forms 16 partial beams with eight complex multiply-accumulate lanes, and removes
each beam's fringe rotation. It is one flat block, `fdu`, in IHP SG13G2 at 120 MHz, with nine SRAMs,
and it is also signed off as a 133 MHz speed grade (mode `func133`, `core_clk` at 7.5 ns). The
specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst).

Release 1.4 is commit 6beb056. It mends five design faults (a status reply held back under a slow
receiver, FIFO pointers and the weight macros' pins disturbed between clock edges by a reset, and
in the ECO revision a weight word that missed the frame after a stall) and reports clock insertion
and skew at the slow corner's own parasitics. `make release` from a clean clone of that commit (run
032) gives `SIGNOFF PASS` for both revisions under `--release`, with every own check, hand-off
check, self-test and trial passing. The kit's extra DRC rules pass on both GDS files with no marker
on 862 rules (run 033). The figures in this README come from runs 032 and 033 (commit 6beb056),
whose layouts have the same bytes as those of the working build's runs 030 and 031.

![Placed fdu with its spare islands](runs/030-layout.png)

The picture shows the placed cells of the base by unit, the nine SRAMs by name and the 99 spare
islands as black squares (each drawn at least 50 um wide). Cells that synthesis left without a unit
name take the unit of most of the named cells on their nets. It is drawn by `make release-picture`
(`flow/release_picture.py` and `flow/release_render.py`) from the base's final database of run 030,
and run 032 drew the same bytes.

## Release 1.4

Release 1.4 mends five design faults and measures clock insertion and skew at the corners that
they are reported at. The base was laid out again from its changed RTL, and the ECO revision made
again as a metal-only change on the new base.

- **Status replies under a slow receiver.** A reply now starts at a packet boundary ahead of a
  queued beam header, without waiting for FIFO room, so it follows the packet that is open when the
  request is decoded (`reply_start` in `rtl/fdu_out_fifo.sv`). Only with no packet open and none
  queued does it wait for room. The run `reply_order` checks where each reply lands.
- **Resets between clock edges.** Each domain's FIFO pointers are cleared asynchronously by their
  own reset only, and on a clock edge of their own by the other domain's reset, brought across by
  `output_down` and `core_running`. Words that the read side holds in its read stages when it sees a
  core reset are dropped. The weight macros' pins change only at clock edges: every register that
  drives them resets on a clock edge, and their enables are gated by `core_reset_n`. The FIFO's write
  side is built in the same way. `make reset-crossings` traces each reset on a synthesized netlist
  and fails on any path from a register that it clears asynchronously to a register or macro input
  that it does not clear, unless `signoff/reset_crossings.toml` lists the path with its reason.
- **ECO: a word written before a frame.** A word for the early-read element 0 of a group is written
  in the group's first cycle like any other, and pair 0 reads the same address again in that cycle,
  so the group uses the new word. The run `stall_weights` checks the frame after a stall.
- **Clock figures at the corner.** `make check-clocks` times each corner on that corner's own
  parasitics, extracted and scaled as the hand-off's, in every mode.

Run 032 built both revisions from a clean clone of commit 6beb056 with an empty build folder and
`make release SIGNOFF_JOBS=6`, in 3 h 53 min:

    SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fdu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Sign-off's `lock` check has no specification copy beside a clone; it passes when run in the
project's checkout. The `record` check passed in both against the figures recorded when the new
layout first ran (commits 168e8e5 and c5657af, runs 031 and 030): the two pointer-reset
synchronizers and their paths from the reset pins are gone, so `excepted_endpoints` fell from
4,050 to 4,032 (base) and 4,030 (ECO).

Sign-off slack, 5% derate and the specified uncertainty (ns). Release 1.3's figures are from run
027, release 1.4's from run 032:

| Check | Mode | Corner | Release 1.3 base | Release 1.4 base | Release 1.4 ECO |
|---|---|---|---|---|---|
| setup | `func` | slow | +0.891 | +0.969 | +0.969 |
| setup | `func` | typical | +2.517 | +2.392 | +2.392 |
| setup | `func` | fast | +2.912 | +2.856 | +2.856 |
| setup | `func133` | slow | +0.058 | +0.136 | +0.136 |
| setup | `func133` | typical | +1.684 | +1.559 | +1.559 |
| setup | `func133` | fast | +2.079 | +2.023 | +2.023 |
| setup | `shift` | slow | +2.706 | +1.619 | +1.619 |
| setup | `shift` | typical | +3.995 | +3.383 | +3.383 |
| setup | `shift` | fast | +4.747 | +4.372 | +4.372 |
| hold | every mode | slow | +0.220 | +0.207 | +0.207 |
| hold | every mode | typical | +0.113 | +0.114 | +0.114 |
| hold | every mode | fast | +0.026 | +0.022 | +0.022 |

The hold slack includes the specified 50 ps of hold uncertainty. In `shift` the worst setup path now
runs from `core_rst_n`, which the test mode passes straight to the registers, into the synchronous
reset of `u_advance.weight_stage_valid`.

`make check-clocks` on the base, at each corner's own parasitics (`build/handoff/base/fdu_<corner>.spef`),
the same in every mode:

| Clock | Corner | Insertion (ns) | Skew (ns) |
|---|---|---|---|
| `core_clk` | slow | 2.323 | 0.564 |
| `core_clk` | fast | 1.088 | 0.310 |
| `out_clk` | slow | 0.653 | 0.034 |
| `out_clk` | fast | 0.292 | 0.021 |

Both targets are met at the slow corner, skew by 0.036 ns. On release 1.3's layout the check read
0.536 ns of skew on nominal wires and 0.550 ns on the slow corner's parasitics.

Power on the sustained workload at 120 MHz, typical, `func` (sign-off `power`, mW):

| Class | Release 1.3 base | Release 1.4 base | Release 1.4 ECO |
|---|---|---|---|
| Clock | 13.15 | 13.18 | 13.18 |
| Sequential | 19.66 | 19.71 | 19.71 |
| Combinational | 13.52 | 13.51 | 13.52 |
| Macro | 7.70 | 7.70 | 7.70 |
| Total | 54.03 | 54.09 | 54.11 |

The ECO revision is again a metal-only change on the new base: 49 spares and three spare diodes, no cell added, moved, resized or removed, 137 nets rerouted (sign-off `frozen` with `base_layers` and no exception, 0 changes), and its equivalence with the ECO RTL proved (6,055 registers and 2,068 macro inputs, with `scan_en` at 0).

## Earlier releases

Release 1.3 (commit 6a35088, runs 019 to 029) added the 133 MHz grade in `func133`, with useful skew
on the SRAM read paths and the capture-leaf stages on the routed database. Its release run missed
the spare reach on one cell (161.9 um), which the placement blockages of commit 77caa21 mended.
Release 1.2 (commit aabf45d, runs 014 to 018) cut the power on the sustained workload from 63.76 to
53.36 mW by sizing the clock tree's buffers. Release 1.1 (commit 7f94f64, runs 010 to 013) added the
spare islands and the metal-only ECO, and release 1.0 (commit f3f1dc7, runs 008 and 009) was the
first. To rebuild a release, clone the repository, check out its commit and run `make release`.
Each release's figures are in its run records, and its view checksums in the README: release 1.3's
at commit fd692f4, release 1.2's at 6a35088, and those of releases 1.1 and 1.0 at c84d734.

## Targets and results

The figures come from run 032, the release run of commit 6beb056 from a clean clone, except the
extra DRC rules, from run 033 on the same GDS files. Slacks are the worst over the modes at the stated corner, with 5%
derate and the specified uncertainty. The figures of earlier releases are in their run records.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Power on the sustained workload, typical, `func` | <= 57.0 mW | 54.09 mW | 54.11 mW | sign-off `power`, `goals` |
| Setup slack, `core_clk` 8.333 ns (`func`), 250 ps uncertainty | >= 0 | +0.969 ns (slow) | +0.969 ns (slow) | sign-off `slack` |
| Setup slack, `core_clk` 7.5 ns (`func133`), 250 ps uncertainty | >= 0 | +0.136 ns (slow) | +0.136 ns (slow) | sign-off `slack` |
| Setup slack, `out_clk` 10 ns, 300 ps uncertainty; `shift` at 20 ns | >= 0 | met; `shift` +1.619 ns (slow) | met; +1.619 ns | sign-off `slack` |
| Hold slack, slow and fast, every mode | >= 0 | +0.207, +0.022 ns | +0.207, +0.022 ns | sign-off `slack` |
| Insertion delay, each clock, at the slow corner's parasitics | <= 2.7 ns | 2.323 ns `core_clk`, 0.653 ns `out_clk` | 2.323 ns, 0.654 ns | `make check-clocks` |
| Clock skew, registers and SRAM clock pins, at the slow corner's parasitics | <= 0.6 ns | 0.564 ns `core_clk`, 0.034 ns `out_clk` | 0.564 ns, 0.035 ns | `make check-clocks` |
| Clock-pin slew at typical | <= 150 ps | 111 ps | 111 ps | sign-off `clocks` |
| Port budgets (3.75, 4.2, 4.5, 4.0 ns, the same in `func` and `func133`) | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| Static IR drop, each rail | <= 3% | 0.075% (block alone, fed at every TopMetal1 strap) | 0.075% | sign-off `ir` |
| Utilization, 1.6:1 outline | 53% | 52.3% | 52.3% | sign-off `placement` |
| Die area, the outline fixed at RTL freeze | <= 3,795,800 um2 | 2,455.20 x 1,546.02 um = 3,795,788 um2 | same | sign-off `goals` |
| Cells (the specification's ceiling) | <= 64,000 | 41,788 logic cells synthesized, 59,118 placed, 2,377 of them spares | 59,118 placed | sign-off `size`, `placement` |
| Spare islands | every cell within about 150 um | 99 islands, 2.9% of the cell area, farthest cell 142.7 um | 49 spares and three diodes used, farthest cell 142.7 um | `make check-spares` |
| ECO: cells added, moved, resized or removed | 0 (metal only) | | 0, 0, 0, 0; 137 nets rerouted | sign-off `frozen` |
| ECO: mask layers that differ from the base | metal and via only | | Metal1 to Metal5, Via1 to Via4; no base layer | `make eco-xor` |
| ECO: equivalence with the ECO RTL | proved | | proved | sign-off `equiv` |
| Frame cycles, sustained workload | <= 4,096 | 4,096 | 4,096 | bench `workload` |
| Routing layers | Metal1 to Metal5, supply on TopMetal1 | met | met | sign-off `routing`, `grid` |
| DRC, the kit's main rules, and LVS | clean | 0 markers, 12 of 12 | 0 markers, 12 of 12 | sign-off `drc`, `lvs` |
| DRC, the kit's extra rules | clean | 0 markers, 862 rules | 0 markers, 862 rules | `make drc-extra` (run 033) |
| Coverage | 90% lines and branches | 99.1%, 98.7% | 99.1%, 98.7% | sign-off `coverage` |
| Scan shift, 8 chains | every chain returns its pattern | 8 of 8, 6,153 flops | 8 of 8, 6,153 flops | `make scan-sim` |
| Four-state check on the netlist, from unknown through reset | controls known, data known while valid | pass | pass | `make xcheck` |
| Reset crossings, each reset alone | every path removed or listed with its reason | 888 paths listed (generic netlist of the RTL) | 888 listed | `make reset-crossings` |

## Hand-off views

`make handoff` builds each revision's views in `build/handoff/base` or `build/handoff/eco`. The
integration notes, [doc/integration.rst](doc/integration.rst), say how to use them and what each one
leaves out. `make handoff-check` holds the views to each other, to the final layout and to the
block's own timing, and `make handoff-check-selftest` shows it failing on damaged copies.
`make handoff-trial` reads the LEF and one model into a trial top in OpenROAD with the block placed
as a macro.
Each timing model is written by `write_timing_model` in an OpenROAD session of its own, with only
its corner's Liberty and SPEF loaded (`flow/handoff.tcl`, step `model`), so that the fast model
carries the fast clock-to-output times; `make handoff-check` fails unless every clock-to-output and
insertion time falls from slow through typical to fast (45 times per mode in run 032).

| View | Contents |
|---|---|
| `fdu.gds` | layout, as streamed by the flow |
| `fdu.lef` | abstract with every used layer blocked, and antenna figures on every signal pin |
| `fdu.v`, `fdu_pg.v` | final netlist, without and with supply connections |
| `fdu_func.sdc`, `fdu_func133.sdc`, `fdu_shift.sdc` | constraints of each mode, resolved on the layout (`fdu_func133.sdc` from release 1.3 on) |
| `fdu_<mode>_<corner>.lib` | timing model of each mode at slow, typical and fast, with supply pins and port limits |
| `fdu_<corner>.spef` | parasitics at slow, typical and fast |

The sha256 of each view of release 1.4, as run 032 built it from a clean clone (`make handoff-sums`,
`runs/032-handoff-sums.txt`). The base's views are those of run 031 and the ECO revision's those of
run 030 (`make compare-views`, 19 of 19 the same for each revision, run 032):

| View | Base | ECO |
|---|---|---|
| `fdu.gds` | `2f0ac00fe1290e1d55ac888edc858b9001df49b0878489ac4c1ca70bf86c6221` | `3426a28fbdca0e209575ea133187c7f6144747d3ecdd815c3efac128b5bda033` |
| `fdu.lef` | `544c276b708f1a8e3724da5ce2ff19ab4a5f97fccc99f66206da7b4688e524a2` | `246e40ba477a06fba50f96dc7d4be0e2acd32eccb95c6e5176a4e194c0d9d70f` |
| `fdu.v` | `97e86fd5272e065d97f4f740ad17ae180eb4adfd729a8c1eea082caec2182c00` | `ea30cdf3b7a2ef5538e2b256ba17a4d1c53235ba5ad04b9887378102768d1c7d` |
| `fdu_pg.v` | `b72fecc72304ba1ded573c2f6521faa56bb45cbbe227fdc15f93169f96159dd6` | `eac9e99c98c6e1df948de952c18bf2b5eaf29513651ee8d68bdb2cfe0e694a45` |
| `fdu_func.sdc` | `29261ab2534db5460f612d8e515cbd67d7c86dd9da42fb76a48bbaa791d5cbf0` | `29261ab2534db5460f612d8e515cbd67d7c86dd9da42fb76a48bbaa791d5cbf0` |
| `fdu_func133.sdc` | `6b15b5fb25cde216c9626a0179d66a00f99da329d923f57d90494b42ff3b295d` | `6b15b5fb25cde216c9626a0179d66a00f99da329d923f57d90494b42ff3b295d` |
| `fdu_shift.sdc` | `c822e1b5df94670fa70bca7413c07939a9141603a7f62fbc8073798cbc11bd7f` | `c822e1b5df94670fa70bca7413c07939a9141603a7f62fbc8073798cbc11bd7f` |
| `fdu_func_slow.lib` | `89e671fcaafe0771050ecd12502afa7b32f609d8fd2a55f3afe8893fa41aadda` | `c27f8d509411bf1e29355fbbb68c269610727e31c3c26a3c3b1c65c9240206fa` |
| `fdu_func_typical.lib` | `f671b0c84b6b84713b9be3a517483172f8e9492613345a2a628aeecfa17dc52e` | `cda91234cc66bc07514b787bbdf109c05328bd4c963cb214f1b718c9ff3ae248` |
| `fdu_func_fast.lib` | `a9453aeb9eecf2514e78e655d84dc25f78385fd87b6e2a91f69290172232da17` | `9ed0fb93b482572e40b3e7188dff7c36f7c01388503567025446f5f0408f55e1` |
| `fdu_func133_slow.lib` | `ea145b77b863b90d8e5af9d78a5bb64aa6d4333695d1c537f3ca76577693a1e8` | `723a8b180c515198bf468652bfdcfb3a88a50659a42dd08ed1a07b14000f5f8c` |
| `fdu_func133_typical.lib` | `2d4747fc2f3e3b0de6f7663ade6b81f637bad938b654e67cb389089920352c38` | `aed9c52add8a0eebd3b031bce2fc8c41ba64593507b2a18686f8c88d860bb992` |
| `fdu_func133_fast.lib` | `02eed7d33260ef7824d1cb3bc54cbe8f74f7ee55bf5ea67fe7490f9763afa43b` | `244fa21627cede4859eac8f372cc87725ce63df2d8e25f8f05d9f0bb9712cb87` |
| `fdu_shift_slow.lib` | `8f4d264ba22b83c4ad2d6efa0bfce7b559939745cc33c3ca1633bb03848aacfb` | `2f74fde7fd5187816174c65da49b3fb5394d8d59a12193565353401619d92a4a` |
| `fdu_shift_typical.lib` | `b2cec0db8fc408289ccc592ad543acc2d2ca13ca240794c18253979c85a13d95` | `9f927f44348cf38395a173fac3b8c9e69baa4a0b19de6e1ba474a54ebc21203d` |
| `fdu_shift_fast.lib` | `01790aaecad3dd99c5a45f9288967e801537c5af9a55b0d9f6feb052dd363db1` | `308be23bfc7ea17234415c234733240ae96afafd4bf77eda92ac91ade583ac2b` |
| `fdu_slow.spef` | `0a9d4ffd817a24ecf9cc54ba6283a71e0f204f10ea7cc231c022b2f9865077a5` | `32c414b46ab3eea70670834024072bea9d8a77e69d06ddbd2f4e379a8dc94280` |
| `fdu_typical.spef` | `6927849623f66141640471df4adb03c68ea3b6de05673c4e9d5711660fe106d4` | `abb766bc621a2681ba668f4652133379016a6d7454e31353c43237e0f4363aec` |
| `fdu_fast.spef` | `37db69bf4f81d6fc9db464a53d0dc37eb29c1c148db9e5ba62a08b9740660a69` | `d44078ecfc8997e04dcc77554ec5eb126a2c3778e2d74efa19a97391788cb86b` |

The two revisions' LEF files differ only in the antenna figures of `scan_en`, whose net the ECO's
rewrite read also loads; every pin's place and layer is the same. Their resolved SDC files are the
same. The checksums of release 1.3 are in the README at commit fd692f4, those of release 1.2 at
commit 6a35088, and those of releases 1.1 and 1.0 at commit c84d734.

## Status

Closed: the specification, the reference model, the RTL (changed for release 1.4 at commits f6982a7
and 6e4d71b, with the first release's port trace on the sustained workload still repeated cycle for
cycle), the self-checking testbench with twelve runs, two of them with a second case, the
constraints for `func`, `func133` and `shift`, the flow to GDS with scan, spare islands, clock
trees, useful skew on the SRAM read paths, routing and a scripted clock ECO, the ECO revision as a
metal-only change on the spares, the reset crossing check, and releases 1.0 to 1.4: release 1.4's
clean-clone release run (run 032) and the kit's extra DRC rules on both of its layouts (run 033).
`.ci/run` passed on a fresh clone of commit 63536d9 with an empty HOME (21 minutes).

Open and known:

- Release 1.4's `func133` setup slack is +0.136 ns at slow in the base. Every path under it is an
  SRAM read bound by the SRAMs' access time, and `core_clk` skew at the slow corner's parasitics is
  0.564 ns, 0.036 ns under the limit of 0.6 ns.
- The reset crossing check reads a generic Yosys netlist of the RTL, not the flow's mapped
  netlist, and assumes that both clocks run through either reset. It traces paths to the first
  register. What a register that resets on a clock edge does after it has taken a wrong value at
  the reset's first edge is argued in the listed reasons, not traced.
- The gate of the weight macros' enables is timed as an ordinary path from the core reset
  synchronizer's second stage. The order in which the asynchronous clear and that gate reach the
  macros is not timed, and a weight word that is being written as the core reset arrives can be left
  undefined, as the interface states.
- `make bench-check-fault`, `make eco-bench-check-fault` and `make reset-crossings-fault` read the RTL
  of commits 60e2755 and 508451b from the history, so they need a clone with that history.
- The `+then` runs stop at a failure of their first case, so that failure hides the second case.
  `reply_order` judges a reply's place from the beam port, where it cannot tell two packets apart
  within 272 words, and `stall_weights` relies on where the lanes stall, which the ports do not show.
- The clock ECO stage sets the routed skew steps on nominal parasitics; at the slow corner's
  parasitics the skew is wider than on those. The flow's own timing reports (`make routed-timing`)
  read the nominal parasitics at both corners; sign-off and `make check-clocks` read each corner's.
- The clock ECO stage takes about 37 to 40 minutes, most of it routing a partly extracted spare tie
  net again before the final stage moves its inputs. In this base the final stage added a sixth tie
  cell to island 21 for them.
- In a clean clone, sign-off's `lock` check is not applicable, since the specification's own copy
  of the limits is not beside a clone; it passes when run alone in the project's checkout.
- The builds whose views were compared ran on one machine with one set of tools.
- The clock ECO stage's database (`11_eco.odb`) of the base differs in its bytes between builds of the
  same commit, while the final stage's output is the same (runs 027 and 032). The cause was not read.
- The static drop is the block's own, with ideal supplies at its TopMetal1 straps. The chip's grid
  drop adds to it.
- The timing models carry no on-chip variation, and the models' ideal edges leave out part of the
  specified drive. The integration notes say how to hold that margin.
- Sign-off does not check density and does not look inside the kit's SRAM macros.
- The hand-off check measures the LEF's antenna figures again from the final DEF, which is written
  from the same database, so it is a second reading of the same data.
- The 99 spare flops stay on the running clock. Gating them was weighed and left out.
- The clock ECO on the routed base moves distant sinks onto leaves and adds capture stages without
  checking the slew, so sign-off's `clocks` check is what holds the clock-pin slew margin.
- About 1,800 flops are clocked while their output changes in under 1% of their cycles, and the
  SRAMs' address and write-data inputs toggle while the macros are idle. Neither was changed, since
  the goal is met.
- The RTL's assertions are not disabled during reset.
- The testbench's known weaknesses, and the mutants that survive, are listed for both revisions in
  the plan's Verification section.
- [signoff/pending](signoff/pending) is empty.

The first release of the RTL, whose port trace on the sustained workload every later base RTL must
repeat, is commit 63344ca. The ECO's reference trace comes from the ECO RTL as first landed, and the
ECO RTL of release 1.4 repeats it.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/fdu.toml` (base) and
`signoff run signoff/fdu_eco.toml` (ECO) counts as signed off, and a release needs it under
`--release`.

## Test command

    .ci/run

It runs `make ci`: the reference model's own test, sign-off's lock, design, bench, coverage and
mutant checks, the first release's trace check with its checks on an altered trace, the reply
placement check on the RTL of commit 60e2755 (which must fail), the four-state check with its fault,
the DRC marker count's self-test, the accuracy table's self-test, the reset crossing check of both revisions with its fault, the
same function and trace checks for the ECO revision with the faults of its testbench's own checks,
and the flow through placement with the floorplan check and `signoff run --early` on the placed
database.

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
| `make spares` | the base's spare islands, placed after global placement, and placement blockages over the rows that no island reaches |
| `make check-spares` | checks each island's mix, ties, `dont_touch`, spare flops (register-tree leaf, core reset, scan chain) and reach; `make check-spares-selftest` shows it failing on damaged copies |
| `make check-clocks` | insertion and skew of each clock over registers and SRAM clock pins, in every mode at slow and fast, on the hand-off's parasitics of that corner; `make check-clocks-selftest` shows it failing at a 0.01 ns skew limit |
| `make power-breakdown` | sign-off's power run of the revision by unit and class, with clock buffers, idle flops, SRAM enables and drive strengths, in `reports/power_breakdown.txt`; `make power-breakdown-selftest` shows it failing on a power table that lost a row |
| `make release-picture` | the placed cells by unit, the SRAMs and the spare islands, in `build/flow/reports/release.png` |
| `make REVISION=eco gds` | the ECO revision: its RTL copy, its synthesis for the equivalence proof, and the metal-only ECO stage on the base's routed database, in `build/eco` |
| `make eco-xor` | XOR of the ECO's GDS against the base's, layer by layer; fails where a layer other than metal or via differs; `make eco-xor-selftest` shows it failing on a moved cell |
| `make accuracy-table` | the integration notes' table of model accuracy, printed from both revisions' `accuracy/summary.txt`; `make accuracy-table-selftest` shows it failing on a summary with a missing row, an unparsed line, an unknown check or no header |
| `make compare-views VIEWS_B=DIR` | compares the hand-off views of two builds by checksum; `make compare-views-selftest` shows it failing on an altered copy |
| `make eco-bench` | every bench run of the ECO revision |
| `make bench-check-fault`, `make eco-bench-check-fault` | the new runs' checks on the RTL of commit 60e2755, where they must fail |
| `make reset-crossings` | traces each reset on a generic netlist of each revision, from the registers that it clears asynchronously to every register, clock gate and SRAM input that it does not clear, and fails on a path that `signoff/reset_crossings.toml` does not list with its reason, or on a listed pattern that matches nothing; `make reset-crossings-fault` shows it failing on the RTL of release 1.3 |
| `make signoff` | both revisions from a clean checkout to GDS, each sign-off run, the project's own checks and the hand-off views with their checks (1 h 35 min in run 007) |
| `make release` | the same with sign-off's release bars (3 h 53 min in run 032, beside two runs of `make drc-extra`) |
| `make drc-extra` | sign-off's `drc` check with the kit's extra rules, on `DRC_EXTRA_JOBS` cores (8 by default), for one revision (4 h 45 min on the base on 3 cores in run 033, 2 h 46 min in run 028; its latch-up part runs on one core) |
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
