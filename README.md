# Kildare-FDU

Kildare-FDU is the delay, beamforming and fringe-stopping block of a radio-telescope beamformer ASIC.
It takes 32 elements of a phased-array feed over 64 channels, corrects each element's delay as a
phase per channel, forms 16 partial beams with eight complex multiply-accumulate lanes, and removes
each beam's fringe rotation. It is one flat block, `fdu`, in IHP SG13G2 at 120 MHz, with nine SRAMs.
The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst).

![Placed fdu with its spare islands](runs/013-release.png)

The picture shows the placed cells of the base by unit, the nine SRAMs by name and the 99 spare
islands as black squares (each drawn at least 50 um wide). Cells that synthesis left without a unit
name take the unit of most of the named cells on their nets. It is drawn by `make release-picture`
(`flow/release_picture.py` and `flow/release_render.py`) from the base database of the release run,
run 013, and has the same bytes as the picture of run 010.

## Release 1.1

Release 1.1 is commit 7f94f64. It gives the base spare cells and redoes the ECO as a metal-only
change built from them. The RTL is still frozen at commit 508451b and the locked limits are
unchanged. A fresh clone of 7f94f64 ran `make release` in run 013 and gave
`SIGNOFF PASS fdu: 29 passed` and `SIGNOFF PASS fdu_eco: 30 passed`, both under `--release`, with
every own check, hand-off check, self-test and trial passing. In that clone sign-off's `lock` check
was not applicable, since the specification's own copy of the limits lies outside a clone; run
alone in the project's checkout on the same commit it passed for both revisions. Run 012 ran the
kit's extra DRC rules on the same two GDS files: 0 markers on 862 rules in each. What changes from release 1.0:

- The base layout carries 99 islands of spare cells (2,376 cells, 2.8% of the cell area), with
  a denser block of 12 islands at the weight slot's registers. Every cell lies within 150 um of an
  island, and the 99 spare flops sit on leaves of the `core_clk` register tree, on the core reset,
  and in the scan chains. The plan's Spare cells section describes them.
- The routed base gets a scripted hold repair at the fast corner, which added 105 delay cells.
- The ECO revision is a metal-only change. It rewires 36 spare gates and flops and one spare diode
  of the base, adds, moves, resizes and removes no cell, and reroutes 112 nets. Sign-off's `frozen`
  check holds the base layers, placement, clock tree, ports, pins, pin order and outline with no
  exception.
- The ECO's masks, from a KLayout XOR of the two GDS files layer by layer (`make eco-xor`):
  Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. No front-end layer differs,
  and TopMetal1 and TopMetal2 are unchanged. The base can therefore go to masks first, and the ECO
  costs those nine masks.
- The GDS is written without time stamps and the SPEF with a fixed date line, so that a rebuild
  reproduces every hand-off view's checksum. In run 013 the clean clone's 15 views of each revision
  had the same sha256 as those that the working build of runs 010 and 011 wrote from its own
  databases (`make compare-views`).

Release 1.0 is commit f3f1dc7, whose ECO added 28 cells to the base's layers. To rebuild it, clone
the repository, check out f3f1dc7 and run `make release`. Its figures and checksums are in its own
README and in run 009.

## Targets and results

The figures below come from run 013, the release run of commit 7f94f64 from a clean clone, whose
layouts are the same as those of runs 010 (base, build i) and 011 (ECO revision). The extra DRC
rules come from run 012. Slacks are the worst over both modes at the stated corner. Release 1.0's
figures are in run 009.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Setup slack, `core_clk` 8.333 ns, 250 ps uncertainty, 5% OCV | >= 0 | +0.386 ns (slow) | +0.386 ns (slow) | sign-off `slack` |
| Setup slack, `out_clk` 10 ns, 300 ps uncertainty | >= 0 | met | met | sign-off `slack` |
| Hold slack, slow and fast | >= 0 | +0.232, +0.046 ns | +0.230, +0.046 ns | sign-off `slack` |
| Insertion delay, each clock | <= 2.7 ns | 2.238 ns `core_clk`, 0.659 ns `out_clk` (slow) | same tree | `make check-clocks` |
| Clock skew, registers and macro pins | <= 0.6 ns | 0.577 ns `core_clk`, 0.045 ns `out_clk` (slow) | same tree | `make check-clocks` |
| Port budgets (3.75, 4.2, 4.5, 4.0 ns) | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| Static IR drop, each rail | <= 3% | 0.073% (block alone, fed at every TopMetal1 strap) | 0.073% | sign-off `ir` |
| Utilization, 1.6:1 outline | 53% | 53.4% | 53.4% | sign-off `placement` |
| Die area, the outline fixed at RTL freeze | <= 3,795,800 um2 | 2,455.20 x 1,546.02 um = 3,795,788 um2 | same | sign-off `goals` |
| Cells (the specification's ceiling) | <= 64,000 | 41,776 logic cells synthesized, 59,448 placed, 2,376 of them spares | 59,448 placed | sign-off `size`, `placement` |
| Spare islands | every cell within about 150 um | 99 islands, 2.8% of the cell area, farthest cell 140 um | 37 spares used | `make check-spares` |
| ECO: cells added, moved, resized or removed | 0 (metal only) | | 0, 0, 0, 0; 112 nets rerouted | sign-off `frozen` |
| ECO: mask layers that differ from the base | metal and via only | | Metal1 to Metal5, Via1 to Via4 | `make eco-xor` |
| ECO: equivalence with the ECO RTL | proved | | proved | sign-off `equiv` |
| Frame cycles, sustained workload | <= 4,096 | 4,096 | 4,096 | bench `workload` |
| Routing layers | Metal1 to Metal5, supply on TopMetal1 | met | met | sign-off `routing`, `grid` |
| DRC, the kit's main rules, and LVS | clean | 0 markers, 12 of 12 | 0 markers, 12 of 12 | sign-off `drc`, `lvs` |
| DRC, the kit's extra rules | clean | 0 markers on 862 rules (run 012) | 0 markers on 862 rules (run 012) | `make drc-extra` |
| Coverage | 90% lines and branches | 99.1%, 98.7% | 99.1%, 98.7% | sign-off `coverage` |
| Power on the sustained workload | | 63.76 mW | 63.77 mW | sign-off `power` |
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
| `fdu_func.sdc`, `fdu_shift.sdc` | constraints of each mode, resolved on the layout |
| `fdu_<mode>_<corner>.lib` | timing model of each mode at slow, typical and fast, with supply pins and port limits |
| `fdu_<corner>.spef` | parasitics at slow, typical and fast |

The sha256 of each view of release 1.1, as run 013 built it from a clean clone (`make handoff-sums`).
A second build, the working build of runs 010 and 011, gave the same 15 checksums for each revision
(`make compare-views`, run 013):

| View | Base | ECO |
|---|---|---|
| `fdu.gds` | `344ca1cffe06b5fdfae987b1e2acce68aed25a01e718e1fb4ae341f6676b9928` | `400201221a86f8dd416a7c354e260ca599e520e6ee4bbad1f5b7fea4b14c464a` |
| `fdu.lef` | `d9dd11e80788d2909f80a8bf5870a16d1d982569cb1f5ea6a7a0ed6c41fc61d6` | `d9dd11e80788d2909f80a8bf5870a16d1d982569cb1f5ea6a7a0ed6c41fc61d6` |
| `fdu.v` | `6b85901c84df73081c5c3b2501fd05dbdf768a50518c07a9753fa88830738008` | `519c593aa49b94de0d51aa42ca872fdd6430f60990b5840eae2f5e48254d7441` |
| `fdu_pg.v` | `5807cf3db127b9c51b24db3bb69bd358e28bd6427096d80a402221244b877d67` | `6725eb62ea528ef8fbf49f6035327beb91b792e490673e087a2e082c279242c2` |
| `fdu_func.sdc` | `7c0bffef6fab48d2bb8e1687985f0fb6d74a5813bc316b3f36d32dbe83e066de` | `7c0bffef6fab48d2bb8e1687985f0fb6d74a5813bc316b3f36d32dbe83e066de` |
| `fdu_shift.sdc` | `b7cf6bb4ffc9829aac869148bd9f9b5756fad8bd46bfd21d7b969fd97c52773e` | `b7cf6bb4ffc9829aac869148bd9f9b5756fad8bd46bfd21d7b969fd97c52773e` |
| `fdu_func_slow.lib` | `3e65fe36039631af66b57d3dc4d2cd3654d4b35622c0d306306f29ebc437d567` | `9ef233450a29c819221451969e28f66613bb315682795cdb72b5dea8bb725957` |
| `fdu_func_typical.lib` | `ed24bace5923caeeb06527be94e4f732a89bdcf0426c9a9af2f939d5fe00ff5e` | `252e2b18298c748426c4e422c9324fb7207edcc727e93398e37145ee27d6eddf` |
| `fdu_func_fast.lib` | `3526c7c8dec4ff5f21525a164134db34fff004621c071fa9464e28e289b75c94` | `392c644870f0d8dbad726660d2b7cfb53fc3e08d354b07b41b86f1bb78f04573` |
| `fdu_shift_slow.lib` | `7a9d0c65775d530355c930d0d9e5f1ae10e47e5940d45552bfdaf6a2de59c15f` | `28c42663337160513a79000ff824163b0568f4fea609679a0a251ae1cd642d01` |
| `fdu_shift_typical.lib` | `fee21d84b32bee37d3158e7bf0f663cea8df1e8a288bddf324e16fb057b1aed2` | `125fa1231999befc6f6763179ab9bb6739d63fbcbf4452a45d5dbcd93fd76767` |
| `fdu_shift_fast.lib` | `8ace7566afb5b68cfc556e1346a3a9ddaa875588afbf7d583f40954c81e5a174` | `b38316086814887eaa20f06ac07a7ffc3fb717062a3b0844cb345e2b6bbdbc4a` |
| `fdu_slow.spef` | `0f09393f1a647f32f6892b01ab730e6cb7f8cb3c0335b750b23a8c47d25a0c88` | `54c6b5aab5ef7702677bf8bcb29bba98b927ae79889459aebd785f2e6a8b3272` |
| `fdu_typical.spef` | `f6425585710ac7d6b890f66e2937164f7f4aafa64175fa6b6a08c3140a2e51ad` | `4086c07df91522325626c6cbd8fe7a1e8bbf5d5fbb36c854b36d948b83a14291` |
| `fdu_fast.spef` | `6d3182cf0850b45b741bc653dacad7092483aaf14ba66a4acb579af9349d5847` | `1958ced2cdacb63cc5c4d922a68912f9433aea19d14c38598cd5193abad4d03f` |

The two revisions' LEF and constraints are the same, because the ECO changes nothing at the edge.

The sha256 of each view of release 1.0, as run 009 built it:

| View | Base | ECO |
|---|---|---|
| `fdu.gds` | `444e8edb226d490554a86344a4bda6bce5afdbf1ec432ff48f2610d620e5ac0c` | `05a780a003a16aa5865cc38755144c3300f34b31510285f1a6ab900cf4e745f0` |
| `fdu.lef` | `cc3698a1f0d5c3f4ab78433e99a08da83897b232c7ebfbf52d65fc06ea329906` | `cc3698a1f0d5c3f4ab78433e99a08da83897b232c7ebfbf52d65fc06ea329906` |
| `fdu.v` | `7ed4312cf87a963cb469362c32b0fc0487366c47902f6089dbd7572d12a38566` | `dd768d3a4f3db1c2122c72c1c5322e15a3debe4a118b58cbda6a642f25a1426e` |
| `fdu_pg.v` | `588bf65db95e8be0f65f9b686b6fd9093cf8454c4dbf856de8215df511bd8fd6` | `052fe88fcb20bc5da1abf2a180aa7e0cb44cc61ddd254462fdd7e342759a97e9` |
| `fdu_func.sdc` | `0fa991bf667d9b2957ba2d4fd7c0a0675371f25fe124d69e339986c9a5deaf14` | `0fa991bf667d9b2957ba2d4fd7c0a0675371f25fe124d69e339986c9a5deaf14` |
| `fdu_shift.sdc` | `8b676ae2c9fe48b498dd044d00e979e5f2a3421d78b4b6b2e45ade0877c3e193` | `8b676ae2c9fe48b498dd044d00e979e5f2a3421d78b4b6b2e45ade0877c3e193` |
| `fdu_func_slow.lib` | `4970eeab71b4610321a008d0269abbe7028a7b39a16a28ed15b2024857ef01bc` | `46c2660b644dc2722706e02b396004b8be8e70f1cac7a37fff2125c63ce70cb4` |
| `fdu_func_typical.lib` | `408ab5de3a75cad323052725c16f03da73dfd3344bf77522cd7002f4c9b5f1af` | `807a82ed9ac1f736c5939e61c87ac0b8cf55fb05bd5ce5a97e3cfd93898d5479` |
| `fdu_func_fast.lib` | `98004a1b65049b15b32f54ae45788d64013669ddcfc5ee611447cf443ee1ca4d` | `f68fa510ee5080f7766a174a60f0a689c5829f85dee664869d22318b72478e67` |
| `fdu_shift_slow.lib` | `e06e9d17e89698b570c47f1f040b322ad2de96a7f30ed4bda0435761ef414840` | `1a350332b51bfbf1db91ce3523aa797d7c148e6fd75340fb0e18e1d3b08106d1` |
| `fdu_shift_typical.lib` | `e72f04f711e3e256592017d8e73c6609e276e248ddaaed1c47ec87f104d0edf4` | `212597f72b5c2179c127522f1f66c5b8d555a303897ee6614212616d78896119` |
| `fdu_shift_fast.lib` | `3d83311c5144d5e1cee20742097c7afda3085b42557ac420b2d5654847b28c51` | `9456f8681d0566bed46c8b6fb335bdbab838bc9d558ce93b8fddb14ef232156b` |
| `fdu_slow.spef` | `3f5e9c859318db7b117d2927728a894fb9c1cd6731078b07ed594c695fcac3b4` | `a6b678f04e59f01ce83238e62d5534c7b78e40590d5d3a52eb497da3fc659bb0` |
| `fdu_typical.spef` | `a8ee652070f6d041c8be836400073b00136f5683be8e70c994154150bfd7ff71` | `ae35ad3c773fd361095ed6883d882e230a4b7682e8cd7b7205361684124fb3f1` |
| `fdu_fast.spef` | `fd4ff555523ea89bc7c9d99d734059ae9bf5c8dd9ffc2f3f904351abc3c37c24` | `94d29695be5772cee1127aa48ed30511769cb40c2701f70e40096831c29f291b` |

Release 1.0's GDS carried the time of its writing, so a rebuild of f3f1dc7 gives the same layout
with another sha256 for `fdu.gds`; release 1.1's flow writes neither time stamps in the GDS nor a
date in the SPEF.

## Status

Closed: the specification, the reference model, the RTL (frozen at commit 508451b), the
self-checking testbench with twelve runs, the constraints for `func` and `shift`, the flow to GDS
with scan, spare islands, clock trees, routing and a scripted clock ECO, the ECO revision as a
metal-only change on the spares (its RTL and testbench patches in `eco/`, its own reference trace
and its script on the frozen base database), release 1.0 (runs 008 and 009), and release 1.1
(runs 010 to 013): the spare islands, the metal-only ECO, the layer XOR that limits the ECO to metal
and via masks, the kit's extra DRC rules on both layouts, `make release` of both revisions from a
clean clone with its hand-off views, and the comparison of those views with a second build.

Open and known:

- In the clean clone of run 013, sign-off's `lock` check was not applicable, since the
  specification's own copy of the limits is not beside a clone; it passed when run alone in the
  project's checkout on the same commit.
- The two builds whose views were compared ran on one machine with one set of tools. A build on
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
- The 99 spare flops add about 2.4 mW of clock power on the workload.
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
| `make handoff-trial` | the LEF and the `func` slow model in a trial top, with the block as a macro; `make handoff-trial-fault` shows it failing on a model with plain supply pins |
| `make spares` | the base's spare islands, placed after global placement |
| `make check-spares` | checks each island's mix, ties, `dont_touch`, spare flops (register-tree leaf, core reset, scan chain) and reach; `make check-spares-selftest` shows it failing on damaged copies |
| `make release-picture` | the placed cells by unit, the SRAMs and the spare islands, in `build/flow/reports/release.png` |
| `make REVISION=eco gds` | the ECO revision: its RTL copy, its synthesis for the equivalence proof, and the metal-only ECO stage on the base's routed database, in `build/eco` |
| `make eco-xor` | XOR of the ECO's GDS against the base's, layer by layer; fails where a layer other than metal or via differs; `make eco-xor-selftest` shows it failing on a moved cell |
| `make compare-views VIEWS_B=DIR` | compares the hand-off views of two builds by checksum; `make compare-views-selftest` shows it failing on an altered copy |
| `make eco-bench` | every bench run of the ECO revision |
| `make signoff` | both revisions from a clean checkout to GDS, each sign-off run, the project's own checks and the hand-off views with their checks (1 h 35 min in run 007) |
| `make release` | the same with sign-off's release bars (2 h 29 min in run 013, beside two runs of `make drc-extra`) |
| `make drc-extra` | sign-off's `drc` check with the kit's extra rules, on `DRC_EXTRA_JOBS` cores (8 by default), for one revision (3 h 25 min on the base on 3 cores in run 012; its latch-up part runs on one core) |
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
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages |
| `scripts/` | floorplan, clock, scan-chain, spare, hand-off, layer XOR, view and DRC marker checks, the hand-off's model and antenna scripts, and the phase, DRC rule table and sign-off record generators |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table and records |
