spare-03: reach met, setup at the edge
======================================

spare-03 is spare-02 with a 12 um lattice pitch: 152 groups, 2,736 spare cells (3.82%),
worst reach 14.58 um, and no global-route overflow.

Setup after the ECO stage was +0.2 ps (flow figure, SS). The worst path::

    Startpoint: u_stream_in.data_wdata_q[19]$_DFF_P_   clock at 337.5 ps, behind the data word gate
    Endpoint:   u_stream_in.level_max_q[1]$_DFFE_PP_   clock at 281.8 ps
    slack 0.15 ps, 15 cells, logic 688 ps

The path was +14.9 ps after the tree and lost its margin in routing; the launching clock
arrives 56 ps after the capturing one. Which of the 24 added groups moved its cells was not
traced. The ECO stage repaired setup only to a margin of zero, so it left the path alone.
Sign-off has read 5 to 10 ps better than the flow on every layout, which leaves too little
for the metal-only change of release 1.3.

Fix: the ECO stage's setup repair aims at a 20 ps margin (spare-04).
