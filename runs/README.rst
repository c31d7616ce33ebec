===============
Palermo-ZT runs
===============

1 Table of runs
===============

Each run below decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 30 ps of setup uncertainty. Placement runs use
ideal clocks and placement parasitics, and the SRAM timing rests on the
kit's typical-only views, so their slack is an estimate. A dash marks a
figure that the stage does not give.

The runs are listed below in the order they were made. Hold is the worst
over the SS and FF corners.

===  =======================  =======  ================  =========  ===========  ========  ========  =====  ====================
No.  Record                   Commit   Stage reached     WNS (ps)   TNS (ps)     Hold      Overflow  DRC    Area
===  =======================  =======  ================  =========  ===========  ========  ========  =====  ====================
1    Trial synthesis and      ff31fd3  pipe placement    +27.7      0            --        --        --     die 193.81 x 97.20
     sizing                            (32 tiles)                                                           um, 58.7% used
2    Trial synthesis and      ff31fd3  pipe synthesis    0          --           --        --        --     29,380 cells
     sizing                            (16 tiles)
3    Outline trial of the     ff31fd3  slice placement   -767.7     -510,163     --        --        --     die 1009.96 x
     slice                             (32-tile pipe)                                                       140.40 um
4    Pipe placement at 16     51883ef  pipe placement    +45.7      0            +23.1     --        --     die 147.37 x 92.88
     tiles                                                                                                  um, 59.4% used
5    Slice placement and the  db328d2  slice placement   -179.1     -5,494       --        --        --     die 698.06 x 143.10
     hub                                                                                                    um
6    Slice placement and the  88981aa  slice placement   +17.8      0            --        --        --     die 701.46 x 143.10
     hub                                                                                                    um, hub 23.4% used
7    Pipe clock tree,         4dde4f2  pipe sign-off     +30.2      0            +6.7      0         0      die 147.37 x 92.88
     routing and sign-off              (clock slew                                                          um, 63.0% used
                                       failed)
8    Pipe clock tree,         4dde4f2  pipe sign-off     +23.0      0            +7.1      0         0      die 147.37 x 92.88
     routing and sign-off              (RTL items                                                           um, 63.5% used
                                       failed)
9    Slice clock trees and    88c39ef  slice global      --         --           --        258,000   --     die 701.46 x 143.10
     routing (strips 30, 20)           route                                                                um
10   Slice clock trees and    88c39ef  slice GDS         +43.6      0            +10.7     1,490     0      die 691.25 x 173.07
     routing (strips 50, 30)                                                               (global          um, 3.99:1
                                                                                           route)
11   Slice clock trees and    88c39ef  slice sign-off    +49.0      0            +10.3     1,490     0      die 691.25 x 173.07
     routing (sign-off)                (drc, lvs and                                                        um, 53.9% used
                                       grid failed)
12   Slice outline at 5:1     779ed08  pipe GDS          +29.0      0            +6.7      0         0      die 172.96 x 80.19
     and closure                                                                                            um, 63.4% used
13   Slice outline at 5:1     779ed08  pipe sign-off     +26.5      0            +6.4      0         0      die 172.96 x 80.19
     and closure                       (record failed)                                                      um, 63.4% used
14   Slice outline at 5:1     before   slice global      -96.0      -9,862       +10.2     1,593     --     die 799.31 x 160.38
     (pins at the east        779ed08  route                                                                um, 4.98:1
     end)
15   Slice outline at 5:1     779ed08  slice GDS         -2.3       -4.6         +6.0      1,857     0      die 799.31 x 160.38
     (pins in the middle)                                                                                   um
16   Slice outline at 5:1     645203c  slice GDS         +4.8       0            +11.2     2,048     0      die 799.31 x 160.38
     (balance and repair                                                                                    um, 51.7% used
     after routing)
17   Sign-off of both levels  645203c  pipe sign-off     +26.5      0            +6.4      0         0      die 172.96 x 80.19
                                       (PASS)                                                               um, 63.4% used
18   Sign-off of both levels  645203c  slice sign-off    +18.3      0            +11.1     2,048     0      die 799.31 x 160.38
                                       (ir failed)                                                          um, 51.7% used
19   Slice power grid         968b06b  slice GDS; grid,  +38.1      0            +10.4     3,116     0      die 799.31 x 160.38
                                       power and IR                                                         um, 51.4% used
                                       only (IR 1.76%)
20   ROB macro clock branch   665d974  slice GDS         +8.5       0            +10.8     2,757     0      die 799.31 x 160.38
     and sign-off                                                                                           um, 51.5% used
21   ROB macro clock branch   665d974  slice slack and   +10.4      0            +10.6     --        --     die 799.31 x 160.38
     and sign-off                      clocks only                                                          um
22   ROB macro clock branch   4f37f1c  pipe sign-off     +26.5      0            +6.4      0         0      die 172.96 x 80.19
     and sign-off                      (PASS)                                                               um, 63.4% used
23   ROB macro clock branch   4f37f1c  slice sign-off    +10.4      0            +10.6     2,757     0      die 799.31 x 160.38
     and sign-off                      (PASS; own flat                                                      um, 51.5% used
                                       timing failed)
24   ROB macro clock branch   533b3f0  slice GDS; own    +9.5       0            +10.8     --        0      die 799.31 x 160.38
     and sign-off                      flat timing only                                                     um
                                       (pass)
25   Cell classes and         work     slice GDS         +14.9      0            +5.5      2,579     0      die 799.31 x 160.38
     congestion of the slice  tree                                                                          um, 55,800 cells
26   Closure of both levels   fffa706  pipe sign-off     +26.5      0            +6.4      0         0      die 172.96 x 80.19
                                       (PASS)                                                               um, 63.4% used
27   Closure of both levels   fffa706  slice sign-off    +47.0      0            +10.5     1,996     0      die 799.31 x 160.38
                                       (PASS); every                                                        um, 52,521 cells
                                       own check passed
28   Congestion trials in     db3f300  slice detailed    +19.1      --           +10.2     1,106     0      die 799.31 x 160.38
     the north strip (A)      and a    route (trial                                                         um
                              trial    A)
29   Congestion trials in     db3f300  slice global      +23.9      --           +10.1     1,811     --     die 799.31 x 160.38
     the north strip (B)      and a    route (trial                                                         um
                              trial    B)
30   Congestion trials in     db3f300  slice global      +49.4      --           +8.0      2,402     --     die 799.31 x 160.38
     the north strip (C)      and a    route (trial                                                         um
                              trial    C)
31   Congestion trials in     db3f300  slice global      +5.8       --           +10.4     1,346     --     die 799.31 x 160.38
     the north strip (D)      and a    route (trial                                                         um
                              trial    D)
32   Release 1.0              db3f300  pipe sign-off     +26.5      0            +6.4      0         0      die 172.96 x 80.19
                                       (PASS, release                                                       um, 63.4% used
                                       bars)
33   Release 1.0              db3f300  slice sign-off    +47.0      0            +10.5     1,996     0      die 799.31 x 160.38
                                       (PASS, release                                                       um, 52,521 cells
                                       bars); every own
                                       check passed
34   Floorplan of release     317ee18  slice global      -58.2      -1,827       +10.2     1,119     --     die 779.81 x 154.17
     1.1 (J)                  and a    route (trial                                                         um, 46,957 cells
                              trial    J)
35   Floorplan of release     317ee18  slice global      -53.4      -321         +10.2     57        --     die 779.81 x 154.17
     1.1 (K)                  and a    route (trial                                                         um, 46,040 cells
                              trial    K)
36   Floorplan of release     317ee18  slice global      +20.2      0            +10.2     136       --     die 779.81 x 154.17
     1.1 (L)                  and a    route (trial                                                         um, 47,368 cells
                              trial    L)
37   Floorplan of release     317ee18  slice GDS         +26.7      0            +8.6      251       18     die 779.81 x 154.17
     1.1 (O)                  and a    (trial O)                                                            um, 47,776 cells
                              trial
38   Floorplan of release     2da39c5  slice GDS         +21.0      0            +8.65     264       15     die 779.81 x 154.17
     1.1                                                                                                    um, 50,863 cells
39   Floorplan of release     94342ae  slice GDS         +10.9      0            +8.13     183       0      die 779.81 x 154.17
     1.1                                                                                                    um, 49,046 cells
40   Floorplan of release     b2efc08  slice GDS         +10.88     0            +8.12     183       0      die 779.81 x 154.17
     1.1                               (repair and                                                          um, 48,183 cells
                                       final stages)
41   Floorplan of release     187a308  slice GDS         -2.14      -3.3         +9.14     156       0      die 779.81 x 154.17
     1.1                                                                                                    um, 48,007 cells
42   Floorplan of release     9f61bff  slice GDS         +11.33     0            +5.56     162       0      die 779.81 x 154.17
     1.1                                                                                                    um, 48,163 cells
43   Hold repair and routing  9f61bff  slice GDS (run    +25.30     0            +8.32     162       0      die 779.81 x 154.17
     of 1.1                   and a    X)                                                                   um, 46,770 cells
                              trial
44   Hold repair and routing  88cbb4e  slice GDS (run    +40.51     0            +8.28     120       0      die 779.81 x 154.17
     of 1.1                            Y)                                                                   um, 44,653 cells
45   Hold repair and routing  88cbb4e  slice detailed    +38.4      0            -6.8      1,259     0      die 779.81 x 154.17
     of 1.1                   and a    route (run C),                                                       um
                              trial    before repair
46   Clock slew of 1.1        a5edaf5  slice GDS         +42.51     0            +7.54     121       0      die 779.81 x 154.17
                                       (clock slew                                                          um, 44,669 cells
                                       failed)
47   Clock slew of 1.1        a5edaf5  slice GDS         +43.00     0            +8.27     121       0      die 779.81 x 154.17
                              and a    (trial at 65                                                         um, 44,653 cells
                              trial    ps)
48   Clock slew of 1.1        776565b  slice GDS         +32.78     0            +8.10     121       0      die 779.81 x 154.17
                                                                                                            um, 44,651 cells
49   Sign-off of 1.1          5bd865d  both levels,      +32.8      0            +8.2      121       0      die 779.81 x 154.17
                                       sign-off (slice                                                      um, 44,651 cells
                                       IR failed)
50   Sign-off of 1.1          82a89de  both levels,      +32.8      0            +8.2      121       0      die 779.81 x 154.17
                                       sign-off                                                             um, 44,651 cells
                                       (PASS)
51   Checks in the shift      873a088  both levels,      +32.8      0            +8.2      121       0      die 779.81 x 154.17
     mode                              sign-off                                                             um, 44,651 cells
                                       (PASS)
===  =======================  =======  ================  =========  ===========  ========  ========  =====  ====================

The slice's overflow counts the tracks by which global routing exceeds the
capacity left after its layer adjustment. No gcell edge of runs 14 to 51 was
short of physical tracks. The detailed router left no marker where it ran,
but in runs 37 and 38, whose markers stood at the ``cb_`` pins (run
"Floorplan of release 1.1", section 5). Runs 34 to 48 give the flow's own
figures on global routes or extracted wires, not sign-off's. Runs 49 to 51
give sign-off's slack and the flow's overflow.
