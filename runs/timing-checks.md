# Timing checks: hold evidence, crossing bounds and the inverter enable

The report step of the place and route flow counted a missing hold line as no
violation, crossing delays were compared with the periods by hand, and the
inverter's clock enable ran on a global network. This record gives what was
read and run to settle each, on nextpnr-ecp5 0.11.1 (the installed binary,
`nextpnr-ecp5 --version`) and commits a1396e9 (enable) and 6ff787b (report
step). The manual sections are the FPGA manual, Place and route report and
Clock domain crossings.

## Source read

The stored copy of the nextpnr source is not tagged with its releases.
`common/kernel/timing.cc` and `common/kernel/timing_log.cc` were read at commit
a0356aa0fcf3, the version with `get_min_delay_violations` and clock skew
segments. It stands for 0.11.1 because the installed binary contains the
strings this version of `log_crit_paths` prints (`%zu Hold/min time violations
(showing 10 worst paths):`, `Hold/min time violation for path '`, `clk-skew`)
and because the designs below behave as it predicts: no hold line without a
violation, skew segments from fabric clocks, exit status 1 on a violation. The
ECP5 files were read in stored versions that have the functions cited
(`ecp5/pack.cc` `Arch::assignArchInfo` in two versions, 0043ae08 and a later
one, both setting `is_global` from `ECP5_IS_GLOBAL`; `ecp5/globals.cc` with
DCSC support; `ecp5/arch.cc` with `get_setuphold_from_tmg_db`), and
`common/kernel/context.cc` at 073bb87e. Where a statement rests on one of these
rather than on a run below, the manual says so by citing the function.

## Hold

Run T1 (`runs/pnr-floorplan.md`) printed no hold line. Its log has the
post-route timing report that carries the hold analysis: after `Routing
complete.` come the critical path of every clock, six cross-domain paths, the
Fmax lines and the slack histogram, and no hold summary. The new report step on
T1's own report and log (the version file written afterwards from the same
installed binary):

    $glbnet$usb_clk$TRELLIS_IO_IN         82.90      100.00  MISSED
    hold: analysed after routing (nextpnr-0.11.1), 0 violations

`make report-check` (`tools/report_check.sh`, 13 s) routes
`tests/cases/report_check.sv` at seed 1. In the late-clock variant a copy of
the 250 MHz clock runs through a LUT that `tests/cases/report_check_late.py`
keeps at the far corner from its flip-flops:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge $glbnet$clk_fast$TRELLIS_IO_IN' -> 'posedge late_clock':
    Info:   clk-skew -8.40 -8.20 Net  (5,9) -> (6,9)
    Info:   clk-to-q  0.38 -7.82 Source level_fast_TRELLIS_FF_Q.Q
    Info:    routing  0.60 -7.22 Net level_fast (5,9) -> (6,9)
    Info:       hold -0.27 -7.49 Source late_TRELLIS_FF_Q.M

The hold path takes the minimum clock to output (0.38 ns against 0.46 ns for
setup) but the same 0.60 ns of routing, which is the optimism the manual
describes. The 0.21 ns of the LUT on the capturing clock (`clk-to-clk`) is
added to the data path as well, where it makes hold look 0.21 ns better than it
is; the 8.40 ns of clock routing after the LUT enters with the right sign.

| Case | Before (count of a hold line) | After |
|---|---|---|
| clean design | passes | passes |
| late capture clock, -7.49 ns | fails | fails, the violating path named |
| log cut before `Routing complete.` | passes with 0 violations | fails |
| log without the critical path reports | passes with 0 violations | fails |
| another nextpnr version | not looked at | fails |
| no log given | passes, hold not printed | fails |

## Crossings

The table named 15 crossings. The new check, which fails on any flip-flop
reached from another clock that no row claims, found three more in both images
below: the released-frame counts of the job, register request and register
answer buffers, which cross back to the writer. They are rows now.

T1's report has no per-endpoint detail, so its routed netlist was loaded back
into nextpnr (`--no-pack --no-place`, the routing of the five global nets
removed so that the global router could place them again, router1 then routed
0 arcs) and timed with `--detailed-timing-report`. The six `Max delay` lines
came out equal to T1's post-route ones (5.02, 2.19, 2.83, 2.53, 4.67 and
2.69 ns), but the core clock reached 47.78 MHz instead of 55.02 MHz, with an
add lane carry chain as its worst path. The cause was not found, so only the
crossing figures of this analysis are used here, checked with T1's own
`fmax` section in place of the analysis's, which had no clock constraints
without packing. The first column below comes from that analysis. The second
is the bridge, the crossing buffers and the rest of the top level around the
subsystem stand-in (`tb/fpga_unit/fexp_subsystem_stub.sv`), synthesized like
`fpga/flow/synth.sh` and routed by `FLOORPLAN=0 fpga/flow/pnr.sh` at seed 1 on
commit 6ff787b.

| Crossing (bound) | T1 re-analysed (ns) | Stand-in image (ns) |
|---|---|---|
| job buffer (10 ns) | 2.35 | 2.69 |
| job buffer releases (10 ns) | 4.13 | 4.16 |
| register requests (10 ns) | 2.91 | 2.65 |
| register requests releases (10 ns) | 3.36 | 3.34 |
| result buffer results (10 ns) | 2.71 | 2.49 |
| result buffer releases (10 ns) | 4.17 | 3.91 |
| register answers (10 ns) | 2.65 | 2.49 |
| register answers releases (10 ns) | 4.12 | 4.06 |
| buffer reset handshakes (10 and 20 ns) | 1.85 | 1.29 |
| clock alive toggle (40 ns) | 1.15 | 1.06 |
| domain resets (10 and 20 ns) | 2.47 | 4.69 |
| PLL lock | not timed | not timed |
| RESET_REQUEST (10 and 40 ns) | 1.41 | 1.14 |
| quiesce handshake (10 and 40 ns) | 1.56 | 1.34 |
| core reset event handshake (10 and 40 ns) | 1.13 | 0.90 |
| link restart reason (10 ns) | 1.59 | 1.28 |
| TRACE_CONTROL capture enable (20 ns) | 4.67 | 1.32 |
| trace records dropped (10 ns) | 5.02 | 1.63 |

Each figure is that of the endpoint with the least margin in its row, so a
two-direction row shows the direction closest to its bound. Every row is met
in both. The stand-in image misses the bridge clock (80.51 MHz) and meets the
others, and hold is analysed with no violation. The largest routed crossing of
T1 is 5.02 ns, core to bridge. The 7.49 ns given for it in the place and route
record was the placer's estimate before routing, which the old report step
took from the log.

`make report-check` shows the check failing: with the Gray count's
synchronizer placed at the far corner (`tests/cases/report_check_far.py`) its
three bits arrive after 9.26 to 9.43 ns against the bound of 4 ns, and the
report fails; a row naming absent cells, a table without the echo's row, a row
with the wrong direction and a report without `detailed_net_timings` each fail
as well.

## Inverter enable

In T1 the enable net `subsystem.u_engine.inv_ce` carries `ECP5_IS_GLOBAL`
in the routed netlist, and all 7,402 inverter enable inputs show the same
arrival, 9.25 ns, in the re-analysed report. A small design with a register
driving a DCCA and eight enable inputs shows the segments themselves:

    Info:    routing  1.13  1.59 Net enable (67,2) -> (67,0)
    Info:                          Sink buffer.CLKI
    Info:      logic  0.00  1.59 Source buffer.CLKO
    Info:    routing  0.00  1.59 Net global_enable (67,0) -> (2,14)

So the path was timed as ending at the DCCA. The delay of the DCCA and the
global network was not looked up in any Lattice document, and none is
assumed.

After the change the enable is registered in four copies
(`rtl/fpga/wrappers/clk_gate.sv`). `make unit`, `make engine-test` (68 cases,
every copy compared by the inverter model), `make subsys-test`, `make sim-top`
(every scenario), `make fpga-unit`, `tb/engine/synth_check.sh`, `make lint` and
`make docs` pass on a1396e9. Out of context at 67 MHz
(`tools/ooc_timing.sh`), the inverter before and after, and the inverter
behind its FPGA clock gate (`tests/cases/ooc_inverter_gated.sv`):

| Unit | LUT4 | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|
| inverter, before (2caa075) | 5,235 | 7,402 | 79.27 MHz | 75.55 MHz |
| inverter, slice enables | 5,241 | 7,402 | 82.60 MHz | 80.17 MHz |
| inverter behind its clock gate | 5,239 | 7,406 | 82.62 MHz | 76.46 MHz |

The inverter's worst path stays in its choice logic. In the gated run of seed
1, timed again with `--detailed-timing-report`, the four copies reach their
enable inputs after 1.04 to 3.68 ns, clock to output included:

| Copy | Part | Enable inputs | Arrival (ns) |
|---|---|---|---|
| 0 | slice 0 of the data ring | 2,301 | 1.04 to 2.85 |
| 1 | slice 1 and its bits of `a` | 2,431 | 1.50 to 3.68 |
| 2 | slice 2 and its bits of `a` | 2,559 | 1.08 to 3.20 |
| 3 | control ring and `done` | 111 | 1.06 to 2.98 |

Seed 2 of the gated inverter is 3.7 MHz below the inverter alone on seed 2, and
seed 1 the same as alone; both are 9.5 MHz or more above 67 MHz.

The sequencer now decodes the enable from its next ring state. Alone it
reaches 87.40 and 92.37 MHz on seeds 1 and 2 with 2,002 LUT4 and 1,323
flip-flops (the sweep of `runs/ooc-sweep.md` had 88.43 and 85.65 MHz on an
older commit).

## Whole image with the registered enable (run E1)

After these checks the whole image was placed and routed once with the
registered enable: `make synth` and `fpga/flow/pnr.sh build/synth 1`
(floorplan F4, router1, seed 1) on the netlist and flow of commit 6ff787b. It
routed 229,644 arcs in 639,292 router iterations, 98 min of routing on a
machine shared with other jobs (T1 routed 225,534 arcs in 624,626 iterations
and 68.7 min). The report step, from `build/synth/seed1/figures.txt`:

    $glbnet$clk_core                      55.94       50.00  met
    $glbnet$clk_sdram                     97.03      100.00  MISSED
    $glbnet$usb_clk$TRELLIS_IO_IN         82.04      100.00  MISSED
    hold: analysed after routing (nextpnr-0.11.1), 0 violations
    trace records dropped                 32      4.88     10.00  met
    timing: NOT met

| Figure | T1 (b96a6a1) | E1 (6ff787b) |
|---|---|---|
| clk_core | 55.02 MHz | 55.94 MHz |
| clk_sdram | 102.05 MHz | 97.03 MHz, missed |
| usb_clk | 82.90 MHz, missed | 82.04 MHz, missed |
| clk_osc | 246.18 MHz | 233.43 MHz |
| hold | not shown by the old step | analysed, 0 violations |
| crossings | worst 5.02 of 10 ns (timed again) | every row met, worst 5.05 of 10 ns (result buffer releases) |
| global networks | 5, one of them the inverter enable | 4, the clocks only |
| inverter enable | 9.25 ns to the DCCA, then 0 ns | 0.93 to 8.53 ns to the enable inputs, from copies whose inputs arrive after 7.67 to 8.15 ns |

The SDRAM clock now misses by 0.31 ns. Its worst path is the one T1 had with
0.2 ns to spare: the synchronized SDRAM reset (`sync_sdram`) reaching the I/O
register of `sdram_ras_n`, 9.54 ns of it routing. The synchronizer was placed
at (22,93), at the left edge, 102 columns from the SDRAM pins, because the
floorplan's SDRAM region takes the cells under `sdram.` and `trace.` but not
`sync_sdram.`. Adding that prefix is the likely fix. It has not been run.

## Not checked

- The hold analysis uses the maximum routing delay for the minimum, so its
  slack is optimistic by an amount nextpnr does not give.
- nextpnr gives the clock networks no delay, so clock skew between the
  flip-flops of one global clock is not analysed at all.
- The PLL lock crossing has no timing arc and no bound.
- Where a receiving flip-flop is reached from its own clock too, the largest
  arrival is taken, so a failure there may be an internal path of the
  receiving clock; none came close to its bound.
- Only seed 1 of the whole image was routed with the registered enable, and
  the congestion it adds or removes was not measured.
- `make test` passed on the working tree of these commits, with the manual
  and record changes not yet committed.
