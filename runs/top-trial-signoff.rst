Top: sign-off of the routed trial (trial)
=========================================

The routed top of run top-trial-route-repair (RTL 66e64d5; placement and
trees of run top-trial-tree-groute at four threads, the routing stage of
commit 2ae26e9 at eight), taken through the finish stage of commit
6a7bc6f with the top's settings (no repair, no ECO round: it writes the
final database, netlist and DEF and extracts each corner), streamed to GDS
with the partition's layout, and then through one whole ``signoff run``
at four jobs (97 minutes, most of it the DRC deck). It is the first
sign-off of a top laid out by the current floorplan, trees and routing
stage.

Its partition views are those that this top was laid out on: the views
and GDS of run lane-routed-fifth, not those of run lane-routed-ninth, which
is the lane signed off. So the checks that need the partition's own
sign-off run (``levels``, and ``lvs`` inside the partition) cannot pass
here, and the partitions' power is not counted: power and IR below are the
top's own cells and its three SRAMs alone.

========================= ================================ ===================================
check                     run top-full-second              this run
========================= ================================ ===================================
verdict                   FAIL, 23 checks passing          FAIL, 22 checks passing
routing                   604 shorts, 148 spacing markers  passes (the pending row is stale)
drc (the kit's deck)      113 markers on 7 rules           passes (the pending row is stale)
lvs                       57 shorts                        no short; open only on the
                                                           partition's inside (no sign-off
                                                           run of its own on this GDS)
antenna                   483 nets                         1 net, ``net16688`` on Metal4 at a
                                                           stage mask register, ratio 217.44
                                                           against 200
setup, slow corner        -10.385 ns, 784 endpoints        -1.916 ns, 437 of 11,757
                                                           endpoints (``part_select[3]`` to
                                                           ``read_stage_word[1]``)
hold, fast corner         -0.010 ns                        -0.037 ns, one capture macro data
                                                           pin (``A_DIN[27]``)
slew, slow corner         274 pins, up to 18.21 ns         116 pins, up to 6.939 ns
                                                           (``place13687/A``) against 2.507
capacitance, slow corner  116 pins, up to 2,412 fF         41 pins in functional mode (up to
                                                           748 fF, ``u_host_config.cfg_write``
                                                           against 600), 53 in shift mode (up
                                                           to 1,385 fF, ``_36452_/Y``)
clock-pin slew, typical   478.59 ps on 56 pins             254.85 ps on 13 of 5,498 pins
                                                           (``u_aux.u_decoder.fraction[2]``)
IR drop, VDD and VSS      0.759% with the partitions       0.271% and 0.266% without them
levels                    passed with lane-full-first's    fails: the partition GDS of run
                          run                              lane-routed-fifth has no sign-off
                                                           run here
wire length               4.94 m                           4.04 m
========================= ================================ ===================================

What stays open on the current flow is electrical (the routed wires that
no repair has seen since the routing stage's global route, as in run
top-full-second but on a third of the pins), setup (-1.916 ns, the worst
path an ordinary read-back path with its capture clock 0.59 ns early), one
hold pin at a capture macro, one antenna net and 13 clock pins. Routing,
DRC and the top's own LVS pass. The routing and DRC rows of the pending
list are therefore removed; the others take this run's figures. The
checks across the levels (``make check-clock-skew`` and ``make
flat-timing``) were not run on this trial, so their rows keep run
top-full-second's figures.

Picture: ``top_trial_signoff_final.png``, the routed top by layer (signal
wires as tracks in use per layer, and the supply straps), drawn by
flow/image.tcl from this run's final database. Over lane 2 the grid still
has its TopMetal1 straps missing, as listed among the known weaknesses.
