Closure of revision A
=====================

Revision A's layout is the one of ``fix1``. The RTL changed once since (below), and synthesis gave a
netlist byte-identical to the one of ``fix1``, so the flow rebuilt the same layout and sign-off read the
same setup and hold slack. This record covers what the closure added on that layout: sign-off's power
and IR drop, the bench's answers to the surviving mutants, the congestion record and the hold endpoints
that revision B starts from.

Bimodal update
--------------

Sign-off's mutant runs simulate the RTL as its netlist reader writes it. There the bimodal row update,
an indexed part-select write, became a select at a negative offset of a 4-bit value, which simulates as
zero, so mutants of bimodal entries 1 to 7 were judged on a wrong model and the predictor run had kept to
entry 0. The update was rewritten as one constant-offset write per entry (commit e88db32). The flow's
equivalence job then proved the placed netlist of the new RTL equal both to the new RTL and to the RTL
of 29135b6, and the predictor run now trains and checks all eight entries of its bimodal rows.

Power and IR drop
-----------------

The specification's limits no longer give the 256x32 tables and the tag arrays a macro power of 0.0 mW,
so sign-off's power and IR checks run. Run ``a1p`` (``signoff run signoff/uop_cache.toml --only
power,ir,timing,goals,routing,macros``) gave, with the activity of the workload run counted over its
steady window (1283 to 4811 ns) at TT:

======================= =========== =====================================================
figure                  a1p         note
======================= =========== =====================================================
total power             96.85 mW    estimate, on the SRAMs' typical-only views
macro power             78.42 mW    Liberty power plus the specification's additions
internal power          64.43 mW
switching power         6.94 mW
leakage power           2.48 mW
clock power             4.05 mW
IR drop, VDD            1.49%       10.5 mV at u_tag_way0, estimate
IR drop, VSS            1.19%       8.35 mV near output866 on the east edge, estimate
======================= =========== =====================================================

Both rails are well inside 3%, so the grid stays as ``grid1`` left it. The project's own IR-drop check,
which stood in while sign-off could not run and now duplicated its check, was taken out of make signoff
(its last figures, VDD 1.49% and VSS 1.53% with vectorless activity, stay in ``fix1.rst``).

The first whole run on this layout (``a1``) was stopped by the machine's out-of-memory killer during
gate simulation, while three other sign-off runs shared the machine, and the routing check of ``a1p``
lost one tile the same way (openroad exited with -9). Both checks ran and passed in the whole sign-off of run ``record1`` (``release.rst``), which gave the
same power and drop.

Congestion
----------

``make congestion`` reads the global router's report from the route log. The layouts of ``route2``,
``grid1`` and ``fix1`` were rebuilt to global route from their commits (e3e6ed3, 7adc010, 06ea725) to
recover it; ``route1`` had no commit of its own and is not rebuilt.

The report of the layout of ``a1p`` (and ``fix1``), from ``make congestion``:

::

    layer   resource    demand   usage  max H  max V  overflow
    M1             0         0   0.00%      0      0         0
    M2        718352    101898  14.18%      0      0         0
    M3       1021364    257524  25.21%      0      1         1
    M4        766856    204839  26.71%      1      0         1
    M5       1135534    190768  16.80%      0      0         0
    M6        721420    218151  30.24%      1      0       122
    M7        743492    133485  17.95%      0      0         0
    Total    5107018   1106665  21.67%      2      1       124

The map (``runs/congestion.png``, ``make congestion-map``) is hottest in the data channel between the
two columns of data banks, along the banks' pin edges. The 116 gcells still over capacity after the
repair's incremental route sit on those two edges, 26 on the west column's edge (x 130 um) and 80 on M6
plus 10 on other layers at the east column's edge (x 176 um), mostly at y 36 to 100 um in front of ways
2 and 3. The SRAMs block M1 to M4, so a gcell that straddles a bank edge has M5 to M7 alone, and M6 carries
every horizontal wire through it. The east edge is the worse because the way-selected line also crosses
the east column to the rename pins, which the pin placer bunched at y 47 to 110 um. This is the crowding
of the 560-bit output select that the specification names as a risk. Detailed routing cleared every
overflow with no marker. A spread of the rename pins over the whole east edge is the first change to try
if a later revision needs room there.

Hold at FF
----------

Hold at FF is +4.5 ps in func and +6.3 ps in shift against revision A's 5 ps uncertainty. The 20 worst
endpoints of each mode, from ``make hold-endpoints`` on the parasitics of ``a1p`` (this timer reads the
worst endpoint 1.2 ps better than sign-off, +5.7 ps):

===== =================================================== =================================================== =========
mode  startpoint                                          endpoint                                            hold (ps)
===== =================================================== =================================================== =========
func  fill_uop[20]                                        u_fill_unit.beat_uop[0][20]/D                       5.74
func  fill_uop[20]                                        u_fill_unit.beat_uop[1][20]/D                       5.99
func  fill_uop[166]                                       u_fill_unit.beat_uop[0][166]/D                      6.63
func  fill_uop[178]                                       u_fill_unit.beat_uop[1][178]/D                      6.92
func  fill_uop[178]                                       u_fill_unit.beat_uop[0][178]/D                      6.92
func  fill_uop[162]                                       u_fill_unit.beat_uop[0][162]/D                      7.10
func  fill_uop[69]                                        u_fill_unit.beat_uop[0][69]/D                       7.26
func  fill_uop[158]                                       u_fill_unit.beat_uop[1][158]/D                      7.31
func  fill_immediate[4]                                   u_fill_unit.beat_immediate[0][4]/D                  7.31
func  fill_uop[140]                                       u_fill_unit.beat_uop[1][140]/D                      7.35
func  fill_uop[69]                                        u_fill_unit.beat_uop[1][69]/D                       7.36
func  fill_uop[158]                                       u_fill_unit.beat_uop[0][158]/D                      7.50
func  fill_uop[140]                                       u_fill_unit.beat_uop[0][140]/D                      7.62
func  fill_immediate[4]                                   u_fill_unit.beat_immediate[1][4]/D                  7.78
func  fill_uop[5]                                         u_fill_unit.beat_uop[0][5]/D                        7.82
func  fill_immediate[7]                                   u_fill_unit.beat_immediate[1][7]/D                  7.93
func  fill_uop[44]                                        u_fill_unit.beat_uop[0][44]/D                       7.95
func  fill_uop[86]                                        u_fill_unit.beat_uop[0][86]/D                       7.97
func  fill_uop[147]                                       u_fill_unit.beat_uop[1][147]/D                      8.17
func  fill_uop[117]                                       u_fill_unit.beat_uop[1][117]/D                      8.22
shift scan_in[0]                                          u_fill_unit.beat_uop[1][60]/SI                      7.69
shift u_fill_unit.beat_uop[1][45]/QN                      u_fill_unit.beat_immediate[0][11]/SI                8.69
shift u_fill_unit.write_uop[4][35]/QN                     u_data_way0_half1.u_macro/wd_in[35]                 8.81
shift u_checkpoint_queue.g_entry[5].target_row_q[37]/QN   u_checkpoint_queue.g_entry[20].target_row_q[2]/SI   8.91
shift u_checkpoint_queue.g_entry[7].history_q[51]/QN      u_checkpoint_queue.g_entry[14].history_q[51]/SI     9.25
shift u_checkpoint_queue.g_entry[21].address_q[7]/QN      u_checkpoint_queue.g_entry[12].address_q[15]/SI     9.27
shift scan_in[14]                                         u_fill_unit.write_uop[5][51]/SI                     9.30
shift u_checkpoint_queue.g_entry[21].target_row_q[28]/QN  u_checkpoint_queue.g_entry[7].target_row_q[28]/SI   9.32
shift u_fill_unit.write_uop[5][14]/QN                     u_data_way0_half1.u_macro/wd_in[70]                 9.41
shift u_fill_unit.write_uop[5][9]/QN                      u_data_way0_half1.u_macro/wd_in[65]                 9.45
shift u_checkpoint_queue.g_entry[14].provider_q[0]/QN     u_verify_predictor.third_target_row[1][10]/SI       9.49
shift u_checkpoint_queue.g_entry[20].history_q[20]/QN     u_checkpoint_queue.g_entry[19].history_q[20]/SI     9.58
shift u_checkpoint_queue.g_entry[7].history_q[12]/QN      u_checkpoint_queue.g_entry[12].history_q[10]/SI     9.60
shift u_checkpoint_queue.g_entry[8].provider_row_q[15]/QN u_checkpoint_queue.g_entry[7].provider_row_q[30]/SI 9.60
shift u_checkpoint_queue.g_entry[4].history_q[48]/QN      u_checkpoint_queue.g_entry[11].history_q[46]/SI     9.62
shift u_checkpoint_queue.g_entry[6].predicted_q[0]/QN     u_checkpoint_queue.g_entry[11].predicted_q[0]/SI    9.79
shift u_checkpoint_queue.g_entry[5].read_lost_q[2]/QN     u_checkpoint_queue.g_entry[20].provider_row_q[2]/SI 9.82
shift u_fill_unit.write_uop[5][2]/QN                      u_data_way0_half1.u_macro/wd_in[58]                 9.86
shift u_checkpoint_queue.g_entry[15].history_q[42]/QN     u_checkpoint_queue.g_entry[13].history_q[42]/SI     9.89
shift u_checkpoint_queue.g_entry[1].target_row_q[43]/QN   u_checkpoint_queue.g_entry[7].target_row_q[17]/SI   9.90
===== =================================================== =================================================== =========

* func: all 20 are port registers of the fill interface, from fill_uop and fill_immediate to the fill
  unit's beat registers. Their inputs have a minimum delay of 0 from the clock of the reference register
  that stands for the mean arrival (176 ps at FF), and the beat registers are clocked 30 ps later
  (206 ps), so each path keeps a delay cell that hold repair sized to its 10 ps margin at the flow's
  extraction.
* shift: two scan inputs into the fill unit, short scan paths between neighbouring flops of one chain
  (the checkpoint queue's entries and the fill unit's beats, 8.7 to 9.9 ps), and the write data pins of
  data bank way 0 half 1 from the fill unit's write registers (8.8 to 9.9 ps), which the SRAM's typical
  view times (an estimate).

With revision B's 10 ps uncertainty every end loses 5 ps: in sign-off's figures two func ends fail
(-0.5 ps) and shift keeps +1.3 ps. Revision B pads the ends that its margin calls for, the fill port
registers, scan paths and the SRAM data pins among them, as ``eco_b.rst`` shows.
