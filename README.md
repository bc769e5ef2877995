# Kildare-FDU

Kildare-FDU is the delay, beamforming and fringe-stopping block of a radio-telescope beamformer ASIC.
It takes 32 elements of a phased-array feed over 64 channels, corrects each element's delay as a
phase per channel, forms 16 partial beams with eight complex multiply-accumulate lanes, and removes
each beam's fringe rotation. It is one flat block, `fdu`, in IHP SG13G2 at 120 MHz, with nine SRAMs, and since release 1.3
it is also signed off as a 133 MHz speed grade (mode `func133`, `core_clk` at 7.5 ns).
The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst).

Release 1.3 is commit 6a35088. Both revisions pass sign-off under `--release` from a clean clone
(run 027). One target is missed: a single repair buffer lies 161.9 um from the nearest spare island,
against about 150 um, so `make check-spares`, and with it `make release`, fails (see Release 1.3).
Since the release, the flow (commit 77caa21) puts a placement blockage over the rows that no spare
island reaches. In a working build both revisions then pass sign-off with every cell within
143.1 um of an island and `func133` at +0.085 ns (run 029); no release has been made from it.
The release figures in this README come from runs 024 to 028, made from commits 49f3520 to
6a35088, whose layouts are the same; those of the fix come from run 029.

![Placed fdu with its spare islands](runs/027-release.png)

The picture shows the placed cells of the base by unit, the nine SRAMs by name and the 99 spare
islands as black squares (each drawn at least 50 um wide). Cells that synthesis left without a unit
name take the unit of most of the named cells on their nets. It is drawn by `make release-picture`
(`flow/release_picture.py` and `flow/release_render.py`) from the base's final database of the
release run, run 027.

## Release 1.3

Release 1.3 adds a 133 MHz speed grade: both revisions are signed off in a second functional mode,
`func133`, with `core_clk` at 7.5 ns, beside `func` at 8.333 ns for the 120 MHz part and `shift`
for scan. Release 1.3 is commit 6a35088, which run 027 built from a clean clone with
`make release`:

    SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fdu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports carry `"release": true`, and every figure in them but the RTL simulation's run time
equals that of the working build's runs 024 and 025. The clone's final databases, GDS files and all
19 hand-off views of each revision have the same bytes as the working build's (`make compare-views`,
PASS). Every own check, hand-off check, self-test and trial passed in the clone but one:

- **`make check-spares` fails in both revisions.** `wire21194`, an `sg13g2_buf_8` that the
  detailed placement stage's `repair_design` adds, was legalized into the 40 um channel between
  `u_wt_ram2` and `u_wt_ram3`, 161.9 um from the nearest island (island 91), against the reach of
  150 um. Every other cell is within reach. It is one of six buffers on the scan-out net of chain
  6, which runs about 1.9 mm from the chain's last flop, a spare flop in the south-east island, to
  `scan_out[6]` at the west end of the south edge. The plan had named these channels as out of
  reach; this is the first release with a cell that deep in one. All 16 scan ports sit in the gap
  between `u_ct_bank3` and `u_wt_ram2`, so the eastern chains' scan nets run along the south macro
  row. The fix that the cause points to, a hard placement blockage over the far part of each such
  channel, changes the base's placement and needs a new base, ECO revision and release; it is not
  in release 1.3. `make release` therefore ended with exit status 2, for this check alone (run 027). The
  flow has the blockage since (commit 77caa21, run 029), but no release has been made with it.

Run 028 ran the kit's extra DRC rules on both GDS files: `PASS drc`, 0 markers on 862 rules in
each. Later commits add records and documents, and the spare-reach blockage of run 029 (commit
77caa21), which changes the layouts and has not been released.

The RTL is still frozen at commit 508451b: the 20 worst paths are SRAM reads with at most one gate
after the SRAM, so no RTL change was called for, and the testbench and its cases are as in release
1.2. What changed is the flow and the constraints:

- The limits gain `func133` (commit 6717853), with its SDC, both revisions' sign-off configurations
  with `func` first, and every exception read again at 7.5 ns: the crossing bound is now 7.0 ns,
  below the shortest functional period, and the reset bound of 6.0 ns still fits one cycle (the
  plan's Timing section).
- Release 1.2 timed in `func133` missed by 0.465 ns in sign-off on 375 endpoints, every one an SRAM
  read path, with the SRAMs clocked up to 0.47 ns after their capture registers (run 019,
  `runs/019-worst-paths.txt`). The flow now optimizes at 7.5 ns and uses the skew that the
  limits leave (`flow/clock_skew.tcl`): capture registers off branch nets, each read SRAM on its own
  clock buffer from an earlier net, and stages ahead of capture leaves within a skew budget
  (runs 020 to 022). The clock ECO stage puts the capture-leaf stages again on the routed
  database (`flow/clock_skew_routed.tcl`, run 024), where the placement estimate had stopped them
  short, and repairs setup on the routed wires.
- A 6.0 ns bound in the flow on the weight SRAMs' enables and addresses keeps room for the
  metal-only change (review finding R13-1); the ECO's paths through the spares into those pins have
  +0.712 ns at 7.5 ns (run 023).
- The final stage fails on a net that extraction reads as partly unrouted, and moves a spare's tie
  input to another tie cell before routing both nets again.
- The hand-off views gain each revision's `func133` SDC and models at slow, typical and fast (19
  views a revision), with their checks, self-tests and the trial top in both functional modes.
- The review findings R13-1 to R13-6, and two faults that the runs found, are in
  [doc/design_review.rst](doc/design_review.rst).

Sign-off slack, 5% derate and the specified uncertainty (ns). Release 1.2's figures are from run 019,
which timed its routed base in `func133` as well:

| Check | Mode | Corner | Release 1.2 base | Release 1.3 base | Release 1.3 ECO |
|---|---|---|---|---|---|
| setup | `func` | slow | +0.368 | +0.891 | +0.891 |
| setup | `func` | typical | +2.370 | +2.517 | +2.517 |
| setup | `func` | fast | +2.805 | +2.912 | +2.912 |
| setup | `func133` | slow | **-0.465** | **+0.058** | **+0.058** |
| setup | `func133` | typical | +1.537 | +1.684 | +1.684 |
| setup | `func133` | fast | +1.972 | +2.079 | +2.079 |
| setup | `shift` | slow | +2.878 | +2.706 | +2.706 |
| setup | `shift` | typical | +4.031 | +3.995 | +3.995 |
| setup | `shift` | fast | +4.657 | +4.747 | +4.747 |
| hold | `func`, `func133` | slow | +0.251 | +0.220 | +0.185 |
| hold | `func`, `func133` | typical | +0.152 | +0.113 | +0.113 |
| hold | `func`, `func133` | fast | +0.056 | +0.026 | **+0.0006** |
| hold | `shift` | slow | +0.251 | +0.220 | +0.220 |
| hold | `shift` | typical | +0.152 | +0.113 | +0.113 |
| hold | `shift` | fast | +0.060 | +0.026 | +0.026 |

The hold slack includes the specified 50 ps of hold uncertainty. The ECO revision's hold at fast,
+0.0006 ns, is on a path from `u_out_fifo.reply_active` through two spare gates into the FIFO SRAM's
write data; the ECO script does not time hold, and only sign-off holds that margin.

Power on the sustained workload at 120 MHz, typical, `func` (sign-off `power`, mW). The 36
capture-leaf stages of run 024 add 0.17 mW to the clock:

| Class | Release 1.2 base | Release 1.2 ECO | Release 1.3 base | Release 1.3 ECO |
|---|---|---|---|---|
| Clock | 12.47 | 12.48 | 13.15 | 13.15 |
| Sequential | 19.65 | 19.65 | 19.66 | 19.67 |
| Combinational | 13.54 | 13.55 | 13.52 | 13.52 |
| Macro | 7.70 | 7.70 | 7.70 | 7.70 |
| Total | 53.36 | 53.37 | 54.03 | 54.04 |

The goal is at most 57.0 mW. The 133 MHz grade is not judged for power; it draws more in proportion
to its clock.

The ECO revision is again a metal-only change on the new base: 35 spares, no cell added, moved,
resized or removed, 107 nets rerouted (sign-off `frozen` with `base_layers` and no exception), its
equivalence with the ECO RTL proved, and the same nine masks differ from the base: Metal1 to
Metal5 and Via1 to Via4 (`make eco-xor`, PASS, no base layer).

To rebuild a release, clone the repository, check out its commit and run `make release`: release
1.3 is commit 6a35088, release 1.2 commit aabf45d, release 1.1 commit 7f94f64 and release 1.0
commit f3f1dc7. Each release's figures are in its run records, and the view checksums of releases
1.2, 1.1 and 1.0 in the README at commits 6a35088 (1.2) and c84d734 (1.1 and 1.0).

The runs of release 1.3 are 019 to 028 (run table in [runs/index.rst](runs/index.rst)): run 019
timed release 1.2, runs 020 to 022 built three bases at 7.5 ns (the last missed by 0.022 ns, in
`runs/022-worst-paths.txt`), run 023 was the ECO on run 022's base, runs 024 and 025 the final base
and ECO revision in the working build (the 20 worst paths in `runs/024-worst-paths.txt`), run 026
their hand-off views, run 027 the release and run 028 the extra DRC rules, and run 029 the spare-reach
blockages after the release. `.ci/run` passed on fresh clones with an empty HOME of commits 048d3e3
(638 s) and 8f33b00 (705 s), the latter with the blockages in the flow.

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

The figures below come from run 027, release 1.3 from a clean clone of commit 6a35088, whose
figures equal those of runs 024 (base) and 025 (ECO revision) in the working build. The extra DRC
rules come from run 028. Slacks are the worst over the modes at the stated corner. The figures of
earlier releases are in their run records: release 1.2 in runs 015 to 018, 1.1 in run 013 and 1.0
in run 009.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Power on the sustained workload, typical, `func` | <= 57.0 mW | 54.03 mW | 54.04 mW | sign-off `power`, `goals` |
| Setup slack, `core_clk` 8.333 ns (`func`), 250 ps uncertainty, 5% OCV | >= 0 | +0.891 ns (slow) | +0.891 ns (slow) | sign-off `slack` |
| Setup slack, `core_clk` 7.5 ns (`func133`), 250 ps uncertainty, 5% OCV | >= 0 | +0.058 ns (slow) | +0.058 ns (slow) | sign-off `slack` |
| Setup slack, `out_clk` 10 ns, 300 ps uncertainty; `shift` at 20 ns | >= 0 | met; `shift` +2.706 ns (slow) | met; +2.706 ns | sign-off `slack` |
| Hold slack, slow and fast, every mode | >= 0 | +0.220, +0.026 ns | +0.185, +0.0006 ns | sign-off `slack` |
| Insertion delay, each clock | <= 2.7 ns | 2.298 ns `core_clk`, 0.657 ns `out_clk` (slow) | 2.298 ns, 0.653 ns | `make check-clocks` |
| Clock skew, registers and macro pins | <= 0.6 ns | 0.539 ns `core_clk`, 0.048 ns `out_clk` (slow) | 0.539 ns, 0.049 ns | `make check-clocks` |
| Clock-pin slew at typical | <= 150 ps | 132 ps | 132 ps | sign-off `clocks` |
| Port budgets (3.75, 4.2, 4.5, 4.0 ns, the same in `func` and `func133`) | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| Static IR drop, each rail | <= 3% | 0.076% (block alone, fed at every TopMetal1 strap) | 0.076% | sign-off `ir` |
| Utilization, 1.6:1 outline | 53% | 52.3% | 52.3% | sign-off `placement` |
| Die area, the outline fixed at RTL freeze | <= 3,795,800 um2 | 2,455.20 x 1,546.02 um = 3,795,788 um2 | same | sign-off `goals` |
| Cells (the specification's ceiling) | <= 64,000 | 41,776 logic cells synthesized, 59,167 placed, 2,376 of them spares | 59,167 placed | sign-off `size`, `placement` |
| Spare islands | every cell within about 150 um | **missed:** 99 islands, 2.9% of the cell area, one cell 161.9 um from an island (143.1 um in run 029, after the release) | 35 spares used; the same cell | `make check-spares` (FAIL) |
| ECO: cells added, moved, resized or removed | 0 (metal only) | | 0, 0, 0, 0; 107 nets rerouted | sign-off `frozen` |
| ECO: mask layers that differ from the base | metal and via only | | Metal1 to Metal5, Via1 to Via4 | `make eco-xor` |
| ECO: equivalence with the ECO RTL | proved | | proved | sign-off `equiv` |
| Frame cycles, sustained workload | <= 4,096 | 4,096 | 4,096 | bench `workload` |
| Routing layers | Metal1 to Metal5, supply on TopMetal1 | met | met | sign-off `routing`, `grid` |
| DRC, the kit's main rules, and LVS | clean | 0 markers, 12 of 12 | 0 markers, 12 of 12 | sign-off `drc`, `lvs` |
| DRC, the kit's extra rules | clean | 0 markers on 862 rules (run 028) | 0 markers on 862 rules (run 028) | `make drc-extra` |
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
Each timing model is written by `write_timing_model` in an OpenROAD session of its own, with only
its corner's Liberty and SPEF loaded (`flow/handoff.tcl`, step `model`), so that the fast model
carries the fast clock-to-output times; `make handoff-check` fails unless every clock-to-output and
insertion time falls from slow through typical to fast (45 times per mode in run 027).

| View | Contents |
|---|---|
| `fdu.gds` | layout, as streamed by the flow |
| `fdu.lef` | abstract with every used layer blocked, and antenna figures on every signal pin |
| `fdu.v`, `fdu_pg.v` | final netlist, without and with supply connections |
| `fdu_func.sdc`, `fdu_func133.sdc`, `fdu_shift.sdc` | constraints of each mode, resolved on the layout (`fdu_func133.sdc` from release 1.3 on) |
| `fdu_<mode>_<corner>.lib` | timing model of each mode at slow, typical and fast, with supply pins and port limits |
| `fdu_<corner>.spef` | parasitics at slow, typical and fast |

The sha256 of each view of release 1.3, as run 027 built it from a clean clone (`make handoff-sums`).
The working build of runs 024 to 026 gave the same 19 checksums for each revision
(`make compare-views`, run 027; `runs/026-handoff-sums.txt`):

| View | Base | ECO |
|---|---|---|
| `fdu.gds` | `8ac124c6654648e75481dd8c080437d0a3dfeb2454d7796538949633c54cf885` | `268b85ffa45e66e91e839f53e909236372c9aff6d42d1fa100d28f0b8e32a724` |
| `fdu.lef` | `6e1d3f2f32f39cdb2ad9ed06a3496e3948a7c771ac0a0f9a4bc7e640fcc5998a` | `6e1d3f2f32f39cdb2ad9ed06a3496e3948a7c771ac0a0f9a4bc7e640fcc5998a` |
| `fdu.v` | `0e8783d7696f4ac323321b998dacad2deeabff5dbe5517fd26ca7d820e8b212a` | `6defcbe05cee3a2390c79ebd875dca4a895a814a38e8fba3b7f1d694fa6cfd62` |
| `fdu_pg.v` | `50b987dd6b5037d47e9c732ca948d4973f4abef39774132c78de2fd69cf37182` | `ef5b0fef2374461ba4e744c84a66a6c0a1adf0041a517a6a405a107c4257b561` |
| `fdu_func.sdc` | `9a820977dec05e38dda318a9c7faec91d65c3161178ac665431c0bcd2f37b4b5` | `78bb63231e8a3ba055cd9a58c84b2aed78fcb0a88724c4e92bbaaa646f10925e` |
| `fdu_func133.sdc` | `01fc970a18ce02fd8d344205b5ee06d6027da1f482267c470a18bff71fe9ad18` | `be3ded9923f80a047f1decbea9ce7e6387a1b06b140e8639fd0a1e550c776184` |
| `fdu_shift.sdc` | `ff8feebc19a8569aa7e905dfc0c7b8481fb753d91cbdc135b48a3889c7156f78` | `d3b4a6265ead2b2d329271eaac9d556d175031f1527632d5be27cd42046e2fc5` |
| `fdu_func_slow.lib` | `8f2ebe31f9f7c2dd01634d04bb15d928bff1b2e99b867d0213b4e9789ecded90` | `dff868d7593f00300919fcda9af781d5758ceaec9c8aa52d906d306665c333db` |
| `fdu_func_typical.lib` | `539be535c516ac94a66aa94c3150fce881308d3465d355522226a1cf84c8f214` | `230912e06b71356284fc2bec7ce2b037bbb537c6c58ebc8e4b051e1c7d268f8b` |
| `fdu_func_fast.lib` | `6937c302790a4528437858586d56cbc32f8c325c298639d6f1e1b5e6b40a538e` | `0d93d542d783f74c9fe56ce1ed38f7e05bec8dc298a9fd98b7c67d20892e1d50` |
| `fdu_func133_slow.lib` | `813bc2746802fb6d2c5ec571ad7b20e31599ed255096b662f15cc7ca4747d4fe` | `5d14ac49970eda250e4bb87c2b0244cc80d684ece735bd6c880dc28937af9c02` |
| `fdu_func133_typical.lib` | `73ab3d2ece4d1fc51b5e4c0eff21ef0f4b47f5a13709da05c0b31e1894ed5bae` | `7f7c09192be7c7870dda2b68e5932e714a70065527033e0660afaeb7807e6c30` |
| `fdu_func133_fast.lib` | `290796f5eb6f42a73d45e0c865088bd2f8c5952dd45a84fd36d5ff05eb624389` | `5b2892ef5811b4690d2827d8a9d78bba48152479d022720859a1122daa4e7077` |
| `fdu_shift_slow.lib` | `308933910359cf71d752c92cf976b69274153d33ac3b13098114f7504b6c4aff` | `d99a4dc9f445598ce76967b12fbde8d1cb443057cbd21b9ed7748b6cb207a39b` |
| `fdu_shift_typical.lib` | `4dde5ae1e7e2b2a923cd2be4f1bc7474dc4c011bd88a0a532c8361e7ce68bdd8` | `47c041678aa5cc90ebe2c9992c8e97f6d14b7cd6012341ecdedd8f777639ce54` |
| `fdu_shift_fast.lib` | `db6f493dfb8e1877d9afd9a7434d80c6456d8ea12a1484b6ce97647f425103c5` | `52d3e7eddf4d4b2237ca2e90efb56ad4e7123f105127d9ced4f6ad70363be0aa` |
| `fdu_slow.spef` | `c4dca72d1924e17080eae640e5411a1df972496cf50491118c1ffbdded91f55f` | `0236de4111bb4ba42ac321df6cdfc749caf193b2bdb2ba33c86524d2aa172ecf` |
| `fdu_typical.spef` | `1d149338cdf4b1e8bc8f4109722be6d6237f7be6a95ab1f2f5c148df1ce3ddd7` | `5d6b3956bda29d77cbf6166b068b700441bf3a72e61e7e725622e2077137cf4b` |
| `fdu_fast.spef` | `ed764b0de8396a01ebdc62c22cf7383aea9b079bbaefae6a44d318baa1de7744` | `aabb50c0ad6cb6c9c50886a9de2ff6b384ccb03b26d127ba88bbcec726094adb` |

The two revisions' LEF is the same, because the ECO changes nothing at the edge. Their resolved SDC
files differ in one pin: the `out_clk` port delays refer to `u_out_fifo.hold_data[0][39]` in the
base and to `u_out_fifo.hold_data[0][40]` in the ECO revision, the register nearest the mean
`out_clk` arrival, which the ECO's routing moved by 4 ps (run 026). The checksums of release 1.2
are in the README at commit 6a35088, and those of releases 1.1 and 1.0 at commit c84d734.

## Status

Closed: the specification, the reference model, the RTL (frozen at commit 508451b), the
self-checking testbench with twelve runs, the constraints for `func`, `func133` and `shift`, the
flow to GDS with scan, spare islands, clock trees, useful skew on the SRAM read paths, routing and a
scripted clock ECO, the ECO revision as a metal-only change on the spares (its RTL and testbench
patches in `eco/`, its own reference trace and its script on the frozen base database), release
1.0 (runs 008 and 009), release 1.1 (runs 010 to 013: the spare islands, the metal-only ECO, the
layer XOR, the kit's extra DRC rules, `make release` from a clean clone with its hand-off views and
their comparison with a second build), release 1.2 (runs 014 to 018: the power breakdown, the clock
buffer sizing, both revisions under the power goal of 57.0 mW), and release 1.3 (runs 019 to 028:
the 133 MHz grade in `func133` for both revisions, with every other target held but the spare
reach of one cell, below).

Open and known:

- **Missed in release 1.3, fixed in the flow, not released:** one cell, the repair buffer `wire21194` in the 40 um channel between
  `u_wt_ram2` and `u_wt_ram3`, lies 161.9 um from the nearest spare island, against the reach of
  about 150 um, so `make check-spares` fails in both revisions and `make release` ends with exit
  status 2 (run 027). Every other cell is within reach. The buffer is on chain 6's scan-out net,
  about 1.9 mm long, since every scan port sits at the west end of the south edge. Since commit 77caa21 the
  spares stage puts a hard placement blockage over every row segment out of an island's reach (the
  far ends of the channels between the weight macros of one row, 0.15% of the rows). In a working
  build both revisions then pass sign-off and `check-spares` (farthest cell 143.1 um), `func133`
  setup is +0.085 ns and the ECO revision's hold at fast +0.021 ns (run 029). `scan-sim` and `xcheck`
  passed on the base's netlist. `make release` from a clean clone, the hand-off views, those two
  checks on the ECO revision and the kit's extra DRC rules have not run on those layouts.
- The ECO revision's hold at fast is +0.0006 ns in release 1.3 (+0.021 ns in run 029) beyond the
  50 ps of hold uncertainty, on a path through two spares into the FIFO SRAM's write data (run 025). The ECO script does not time hold,
  so a later metal-only change near the FIFO could break it; only sign-off's `slack` check holds it.
- The `func133` grade has +0.058 ns of setup slack at slow in sign-off. Every path under +0.3 ns is
  an SRAM read, bound by the SRAMs' access time (6.73 to 6.77 ns at slow with derate); the clock
  tree has 0.061 ns left under the skew limit of 0.6 ns (0.539 ns used, `make check-clocks`).
- The clock ECO stage routes a partly extracted spare tie net three times to the same wires before
  the final stage moves that spare input and routes it whole. It costs about 10 minutes a build.
- The tree stage judges the skew steps on placement parasitics, which read the clock nets near the
  corner-turn banks about 0.3 ns late; the routed steps in the clock ECO stage make up for it.
  Routed skew is judged by `make check-clocks` after the flow.
- The two revisions' resolved SDC files differ in one `out_clk` reference pin, since the ECO's
  routing moved `out_clk`'s mean arrival by 4 ps (run 026). Their port delays are otherwise the same.
- In a clean clone, sign-off's `lock` check is not applicable, since the specification's own copy
  of the limits is not beside a clone; it passes when run alone in the project's checkout.
- The builds whose views were compared (runs 013, 017 and 027) ran on one machine with one set of
  tools. A build on another machine has not been compared.
- The static drop is the block's own, with ideal supplies at its TopMetal1 straps. The chip's grid
  drop adds to it.
- The timing models carry no on-chip variation. At the slow corner the block under its 5% derate
  has up to 194 ps less slack at its ports than the model shows in `func` and `func133`, and 377 ps
  at `core_rst_n` in `shift`, and the models' ideal edges leave out part of the specified drive
  (run 027, `make handoff-check`). The integration notes say how to hold that margin.
- Sign-off does not check density and does not look inside the kit's SRAM macros.
- The hand-off check measures the LEF's antenna figures again from the final DEF, which is written
  from the same database, so it is a second reading of the same data rather than an independent
  source. No chip-level route has used the figures yet.
- The 40 um channels between the weight macros of one row hold no spare island, and their far ends
  are up to about 200 um from one; the cell above is the first placed that deep in one.
- The 99 spare flops stay on the running clock and take 0.54 mW (runs 014 and 027). Gating them
  was weighed and left out.
- The worst clock-pin slew at typical is 132 ps against the limit of 150 ps. The clock ECO on the
  routed base moves distant sinks onto leaves and adds capture-leaf stages without checking the
  slew, so sign-off's `clocks` check is what holds that margin.
- 1,844 flops are clocked while their output changes in under 1% of their cycles (3.9 mW, runs 014
  and 027, most in the input parser's configuration and status registers), and the SRAMs' address and
  write-data inputs toggle while the macros are idle. Neither was changed, since the RTL is frozen
  and the goal is met.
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
check with its fault, the DRC marker count's self-test, the reset crossing check of both revisions with its fault, the same function and trace checks for the ECO revision with the faults of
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
| `make spares` | the base's spare islands, placed after global placement, and placement blockages over the rows that no island reaches |
| `make check-spares` | checks each island's mix, ties, `dont_touch`, spare flops (register-tree leaf, core reset, scan chain) and reach; `make check-spares-selftest` shows it failing on damaged copies |
| `make power-breakdown` | sign-off's power run of the revision by unit and class, with clock buffers, idle flops, SRAM enables and drive strengths, in `reports/power_breakdown.txt`; `make power-breakdown-selftest` shows it failing on a power table that lost a row |
| `make release-picture` | the placed cells by unit, the SRAMs and the spare islands, in `build/flow/reports/release.png` |
| `make REVISION=eco gds` | the ECO revision: its RTL copy, its synthesis for the equivalence proof, and the metal-only ECO stage on the base's routed database, in `build/eco` |
| `make eco-xor` | XOR of the ECO's GDS against the base's, layer by layer; fails where a layer other than metal or via differs; `make eco-xor-selftest` shows it failing on a moved cell |
| `make compare-views VIEWS_B=DIR` | compares the hand-off views of two builds by checksum; `make compare-views-selftest` shows it failing on an altered copy |
| `make eco-bench` | every bench run of the ECO revision |
| `make reset-crossings` | traces each reset on a generic netlist of each revision, from the registers that it clears asynchronously to every register, clock gate and SRAM input that it does not clear, and fails on a path that `signoff/reset_crossings.toml` does not list with its reason, or on a listed pattern that matches nothing; `make reset-crossings-fault` shows it failing on the RTL of release 1.3 |
| `make signoff` | both revisions from a clean checkout to GDS, each sign-off run, the project's own checks and the hand-off views with their checks (1 h 35 min in run 007) |
| `make release` | the same with sign-off's release bars (2 h 43 min in run 027, beside two runs of `make drc-extra`) |
| `make drc-extra` | sign-off's `drc` check with the kit's extra rules, on `DRC_EXTRA_JOBS` cores (8 by default), for one revision (2 h 46 min on the base on 3 cores in run 028; its latch-up part runs on one core) |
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
