Rysy-PCE runs
=============

One row a run that decided something; each record below has the paths, the
diagnosis and the figures before and after. Timing is at the slow corner in
``func``; hold is slow / fast; DRC is the router's count unless a row says
sign-off. Cells are standard cells without taps.

============================== ======================== ========= ===== ============== ======== ====== ========= =======================
run                            stage reached            WNS ps    TNS   hold ps        overflow DRC    area um2  record
============================== ======================== ========= ===== ============== ======== ====== ========= =======================
lanes sweep                    synthesis                -         -     -              -        -      -         ``lanes_sweep.rst``
slice 1 to 5                   placement                +50..+93  0     ideal clocks   0        -      4,272+    ``placement.rst``
slice CI (6ee90ee)             placement                +82.7     0     -4.7 / -8.6    0        -      4,411     ``placement.rst``
top 1 to 3                     placement                +84..+114 0     ideal clocks   0        -      3,982+    ``placement.rst``
slice final 1                  GDS                      +22.8     0     +25.5 / +8.9   0        0      4,629     ``backend.rst``
slice final 3                  GDS, sign-off PASS       +45.7     0     +10.3          0        0      4,737     ``backend.rst``
top final 1                    GDS, whole sign-off FAIL +113.2    0     +10.4          0        0      4,937     ``backend.rst``
top final 2                    GDS, sign-off FAIL       +111.2    0     +5.9           0        0      4,807     ``backend.rst``
slice final 4                  GDS, sign-off PASS       +48.4     0     +11.1          0        0      4,745     ``backend.rst``
top final 4                    GDS, whole sign-off FAIL +105.0    0     +9.0           0        0      4,859     ``backend.rst``
top final 5                    GDS, sign-off PASS       +54.6     0     +10.5          0        0      4,851     ``backend.rst``
top trial (input max delay)    GDS (flow only)          +90.4     0     +9.0 / +4.3    0        0      5,099     ``backend.rst``
top 6 um M8 trial (84ffd94)    GDS, PASS; taps FAIL     +79.3     0     +8.8           0        0      4,910     ``backend.rst``
clean run 726ea65, slice       GDS, sign-off PASS       +48.4     0     +11.1          0        0      4,745     ``backend.rst``
clean run 726ea65, top         GDS, sign-off PASS       +54.6     0     +10.5          0        0      4,851     ``backend.rst``
slice reset policy (e409961)   GDS (flow only)          +33.0     0     +34.4 / +16.1  0        0      4,270     ``reset_policy.rst``
top 8 um, merged RTL (5848da6) GDS, power and drop      +4.9      0     +25.1 / +10.4  0        20     6,180     ``backend.rst``
top 6 um, stacks everywhere    GDS (flow only)          -3.3      -3.3  +22.4 / +8.1   -        56     6,082     ``backend.rst``
top 6 um mesh (49338de)        GDS, power and drop      +6.2      0     +15.7 / +10.2  0        0      6,097     ``backend.rst``
top trial, gap on middle row   GDS (flow only)          -78.5     -101  +0.9 / +6.2    -        4      6,131     ``backend.rst``
bench and mutants              RTL                      -         -     -              -        -      -         ``function.rst``
slice port boundary (5678a70)  synthesis, RTL           -         -     -              -        -      9,750     ``port_boundary.rst``
own checks, clean run rebuilt  final (flow), own checks +51.8     0     +26.4 / +11.0  0        0      4,851     ``own_checks.rst``
top with port boundary         final (flow), own checks +36.3     0     +10.9 / +3.3   0        0      6,202     ``own_checks.rst``
top fences, chains (194cbdd)   GDS, flat timing         +38.0     0     +29.5 / +10.4  0        0      5,682     ``port_layout.rst``
top slice-tap pads (ce8dddb)   GDS, flat timing         +70.5     0     +32.8 / +10.5  0        0      5,495     ``port_layout.rst``
top far ports (ecb9ae0)        GDS, flat timing         +72.2     0     +27.4 / +11.9  0        0      5,427     ``port_layout.rst``
final clean run, slice         GDS, sign-off PASS       +54.2     0     +8.3           0        0      4,155     ``closure.rst``
final clean run, top           GDS, sign-off PASS       +43.0     0     +5.7           0        0      5,526     ``closure.rst``
release run (97a34df)          sign-off --release       -         -     -              -        -      -         ``release.rst``
protocol models                Murphi                   -         -     -              -        -      -         ``protocol_models.rst``
ECO, compare after the sum      ECO, GDS (flow only)     -143.7    -302  +18.0 / +8.1   0        0      4,182     ``eco_1_1.rst``
ECO, room compare              ECO, GDS (flow only)     -165.0    -226  +18.0 / +8.1   0        0      4,183     ``eco_1_1.rst``
ECO, new paths repaired        ECO, sign-off subset     +53.9     0     +7.8           0        0      4,180     ``eco_1_1.rst``
clean run 7e10956, slice 1.0   GDS, sign-off PASS       +54.2     0     +8.3           0        0      4,155     ``eco_1_1.rst``
clean run 7e10956, top 1.0     GDS, sign-off PASS       +43.0     0     +5.7           0        0      5,526     ``eco_1_1.rst``
clean run 7e10956, slice 1.1   ECO, GDS, sign-off PASS  +49.4     0     +7.8           0        0      4,180     ``eco_1_1.rst``
clean run 7e10956, top 1.1     GDS merge, sign-off PASS +43.0     0     +5.7           0        0      5,526     ``eco_1_1.rst``
release 1.1 run (561d0df)      sign-off --release       -         -     -              -        -      -         ``release_1_1.rst``
grade trial, slice at 1000 ps  placement at 909 ps      +53.6     0     -6.6 / -8.9    0        -      3,992     ``grade_1100.rst``
grade trial, slice at 909 ps   placement at 909 ps      +72.1     0     -6.4 / -13.4   0        -      4,075     ``grade_1100.rst``
grade trial, top at 1000 ps    placement at 909 ps      +20.0     0     -6.7 / -6.6    0        -      4,629     ``grade_1100.rst``
grade trial, top at 909 ps     placement at 909 ps      +55.4     0     -6.7 / -6.6    0        -      4,624     ``grade_1100.rst``
grade slice                    GDS, sign-off subset     +55.8     0     +13.2          0        0      4,274     ``grade_1100.rst``
grade top r1, placer's pins    GDS, sign-off subset     +35.3     0     +11.5          0        0      5,366     ``grade_1100.rst``
grade top r2, 1.0's pins       GDS, whole sign-off FAIL +3.6      0     +12.0          0        0      5,291     ``grade_1100.rst``
grade top r3, port buffers     GDS, sign-off subset     +4.8      0     +12.0          0        0      5,293     ``grade_1100.rst``
grade top r4, 25 ps margin     GDS, flat timing FAIL    +34.8     0     +12.1          0        0      5,203     ``grade_1100.rst``
grade top r5, tree at 240 ps   GDS, flat hold FAIL      +51.6     0     +11.3          0        0      5,383     ``grade_1100.rst``
grade top r6, tree at 270 ps   GDS, flat timing PASS    +25.2     0     +11.0          0        0      5,415     ``grade_1100.rst``
clean run e18d3b2, slice 1.2   GDS, sign-off PASS       +55.8     0     +13.2          0        0      4,274     ``grade_1100.rst``
clean run e18d3b2, top 1.2     GDS, sign-off PASS       +25.2     0     +11.0          0        0      5,415     ``grade_1100.rst``
release 1.2 run (ba653fd)      sign-off --release       -         -     -              -        -      -         ``release_1_2.rst``
r13 slice, spares              GDS, sign-off PASS       +30.5     0     +23.5 / +15.0  0        0      4,225     ``r13.rst``
r13 top 1, spares              GDS                      +1.1      0     - / -          0        0      -         ``r13.rst``
r13 top 2, registers in region GDS                      +21.0     0     +27.8 / +10.1  0        0      -         ``r13.rst``
r13 top 5, far-bus lanes       GDS, spare check FAIL    +26.2     0     +27.8 / +11.0  0        0      -         ``r13.rst``
r13 top 6, routed trim         GDS, sign-off hold FAIL  +64.1     0     -1.9 / +1.7    0        0      -         ``r13.rst``
r13 top 8, ring hold           GDS, flat budget FAIL    +61.9     0     +23.1 / +11.6  0        0      -         ``r13.rst``
r13 top 9, port registers      GDS, spare check FAIL    +64.9     0     +16.2 / +9.1   0        0      -         ``r13.rst``
r13 top 10, registers stepped  GDS, hold FAIL           +68.5     0     +24.6 / -22.2  0        0      -         ``r13.rst``
r13 top 11, spares in channels GDS, flat timing PASS    +26.0     0     +20.1 / +11.8  0        0      5,459     ``r13.rst``
clean run 9a5ef1a, slice 1.3   GDS, sign-off PASS       +30.5     0     +23.5 / +15.0  0        0      4,225     ``r13.rst``
clean run 9a5ef1a, top 1.3     GDS, sign-off PASS       +27.2     0     +20.5 / +11.9  0        0      5,459     ``r13.rst``
release 1.3 run (9a5ef1a)      sign-off --release       -         -     -              -        -      -         ``release_1_3.rst``
metal ECO rehearsal, r13 slice ECO, sign-off subset     +30.6     0     +15.1          0        0      4,225     ``eco_metal_rehearsal.rst``
r14 top, attempt 1             ECO, sign-off subset     -468.7    -     +11.4          0        0      5,459     ``r14.rst``
r14 top, attempt 2             ECO, sign-off subset     -372.2    -5.92 +11.9          0        0      5,459     ``r14.rst``
r14 top, attempt 3             ECO, sign-off subset     -38.5     -0.18 +10.8          0        0      5,459     ``r14.rst``
r14 top, binding try 4         ECO, sign-off subset     -40.8     -0.04 -              0        0      5,459     ``r14.rst``
clean run 37a4e78, 1.0 to 1.3  GDS, sign-off PASS (8)   -         -     -              0        0      -         ``release_1_4.rst``
clean run 37a4e78, top 1.4     ECO, sign-off OPEN       -372.2    -5.92 +11.9          0        0      5,459     ``release_1_4.rst``
top 1.4 at 59ffbb8 (attempt 3) ECO, sign-off OPEN       -38.5     -0.18 +20.4 / +10.8  0        0      5,459     ``release_1_4.rst``
r14 top run 1, lockups east    GDS (flow only)          -0.0      0     +28.4 / -49.8  0        0      5,778     ``r14_layout.rst``
r14 top run 2, lockups held    GDS, sign-off (dev)      +37.4     0     +27.4 / +11.7  0        0      5,494     ``r14_layout.rst``
clean run 312eaf9, top 1.4     GDS, sign-off PASS       +37.4     0     +27.4 / +11.7  0        0      5,494     ``release_1_4.rst``
release 1.4 run (f848079)      sign-off --release       -         -     -              -        -      -         ``release_1_4.rst``
top 1.0, port reset, run 1     GDS, pins moved          +18.8     0     +26.1 / +12.8  0        0      5,542     ``reset_ports.rst``
top 1.2, port reset, run 1     GDS, flat timing FAIL    +9.3      0     +30.3 / +10.7  0        0      5,657     ``reset_ports.rst``
top 1.3, port reset, run 1     GDS, flat budget FAIL    -1.1      -1.1  +29.5 / +12.1  0        0      5,413     ``reset_ports.rst``
top 1.2 run 2, latches, rst_n  GDS, flat timing FAIL    +9.7      0     +27.0 / +12.2  0        0      5,585     ``reset_ports.rst``
top 1.2 run 3, registers       GDS, flat budget FAIL    +102.4    0     +21.2 / +11.8  0        0      5,394     ``reset_ports.rst``
top 1.2 run 4 (65cf02f)        GDS, flat timing PASS    +36.7     0     +30.4 / +11.8  0        0      5,416     ``reset_ports.rst``
top 1.3 run 2 (65cf02f)        GDS, flat timing PASS    +29.9     0     +27.3 / +12.1  0        0      5,443     ``reset_ports.rst``
top 1.0 run 2, pins (6a465b4)  GDS, flat budget FAIL    +54.6     0     +30.8 / +12.3  0        0      5,462     ``reset_ports.rst``
top 1.0 run 3, region, 390 ps  GDS, flat timing FAIL    +51.9     0     +31.1 / +7.6   0        0      5,275     ``reset_ports.rst``
top 1.0 run 4 (d4a8af2)        GDS, flat timing PASS    +58.8     0     +28.6 / +11.8  0        0      5,335     ``reset_ports.rst``
first clean run, top 1.0       GDS, sign-off PASS       +79.1     0     +28.6 / +10.7  0        0      5,335     ``reset_ports.rst``
first clean run, top 1.1       GDS merge, sign-off PASS +79.1     0     +28.6 / +10.7  0        0      5,335     ``reset_ports.rst``
first clean run, top 1.2       GDS, sign-off PASS       +35.6     0     +29.4 / +11.3  0        0      5,416     ``reset_ports.rst``
first clean run, top 1.3       GDS, sign-off PASS       +32.8     0     +26.5 / +11.9  0        0      5,443     ``reset_ports.rst``
first clean run, top 1.4       GDS, sign-off PASS       +37.4     0     +27.4 / +11.7  0        0      5,494     ``reset_ports.rst``
clean run d1b9b7d, all nine    GDS, sign-off PASS (9)   -         -     -              0        0      -         ``reset_ports.rst``
clean run d1b9b7d, own checks  five releases, PASS      -         -     -              -        -      -         ``reset_ports.rst``
============================== ======================== ========= ===== ============== ======== ====== ========= =======================

``signoff.csv`` holds the figures that ``signoff --record`` wrote for all
nine configurations in the clean run of commit d1b9b7d (``make -j2 signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder,
``reset_ports.rst``, The clean run of the final commit), which wrote the
file byte for byte as the earlier runs had left it. Slack of the sign-off rows
is sign-off's worst over corners; flow rows give the flow's own figures.
