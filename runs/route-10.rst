Release 1.1 build
=================

Run ``route-10``, 2026-12-25. One ``make signoff`` in a fresh clone of commit caddc03 with an empty build folder
(``build`` linked to a new, empty folder): synthesis to GDS with placement at 4 threads, the tree at 8 and routing at
10, the tree's workload activity and ``check-cts``, the ECO stage, the hand-off views, ``signoff run --record`` and
the project's own checks with their damaged inputs. It started at 01:19, its sign-off run ended at 05:57 and its log at 06:13. A first start from
6b16bd1 was stopped in detailed placement so that the release build would run the pending list and check scripts of
caddc03. Up to that point its databases were identical to the second start's.

Stages
------

=================  ======================================================  ==========  ===========
Stage              Figure                                                  Time        Peak memory
=================  ======================================================  ==========  ===========
synthesis          124,019 cells                                           2.7 min     0.6 GB
global placement                                                           6.0 min     2.4 GB
clock tree         ``check-cts`` GO, the same 4_cts.odb as ``cts-4c``      17.8 min    3.4 GB
global route       0 overflow, 815,073 um; 484 hold buffers in repair      11.0 min    3.9 GB
detailed route     40,007 violations after the first pass, 6,315 and       71 min      40.4 GB
                   4,738 after the next two, 0 at the end
ECO stage          three checks and two repair rounds, about 80 min
final report and views                                                     about 15 min
=================  ======================================================  ==========  ===========

The placement (``3_place.odb``) and the tree (``4_cts.odb``) came out identical byte for byte to those of the trials
in ``runs/cts-4.rst``, which ran at the same thread counts. ``check-cts`` gave the figures of ``cts-4c``::

    check_cts: tt standard-cell power 37.725 mW at the workload, placement estimate (not judged)
    check_cts: PASS tt clock power 5.315 mW at the workload, release 1.0 6.543 mW
    check_cts: GO

ECO stage
---------

Unlike route-9, the routed design missed setup at SS and hold at FF on its first extraction. Two rounds of repair on
the extracted parasitics, each followed by a detailed route of the changed nets (about 36 minutes each), closed
both with the stage's margins (setup 2 ps, hold 6 ps, as set in ``flow/route.mk``)::

    [INFO FLW-0940] round 1, 5_3_fillcell.odb, slow setup -13.7 ps hold 15.7 ps, fast setup 178.6 ps hold -8.9 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0940] round 2, 5_route.odb, slow setup 5.5 ps hold 16.4 ps, fast setup 177.9 ps hold -0.7 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0940] round 3, 5_route.odb, slow setup 6.6 ps hold 16.4 ps, fast setup 178.1 ps hold 6.2 ps, 0 slew and 0 capacitance misses

Round 1 resized 2 cells for the 10 setup endpoints and inserted 231 hold buffers for 252 endpoints. Round 2 inserted 32
hold buffers for 32 endpoints, whose hold the rerouting of round 1 had moved.

Sign-off
--------

``signoff run signoff/orxeq.toml --out build/signoff/full -j 8 --record`` ended in SIGNOFF FAIL on two groups::

    FAIL  slack        39 of 42 items passed, 462 s
            fail output_setup/func/SS: -0.000286 ns (at least 0), u_output/read_pointer[0]$_SDFFE_PN0P_/QN to m_out_tdata[54]; 1 of 155 endpoints miss, by 0.000286 ns in all
            fail hold/func/FF: -0.001094 ns (at least 0), s_obs_tdata[31] to u_obs_capture/g_slot[0].sample[31]$_DFF_P_/D; 1 of 24793 endpoints miss, by 0.001094 ns in all
            fail hold/shift/FF: -0.001094 ns (at least 0), s_obs_tdata[31] to u_obs_capture/g_slot[0].sample[31]$_DFF_P_/D; 1 of 24793 endpoints miss, by 0.001094 ns in all
    FAIL  clocks       13 of 16 items passed, 1037 s
            fail port_skew/func/SS/clk: 0.050045 ns (at most 0.047059), u_output/out_pop$_SDFF_PN0_/CLK at 0.4032, mean 0.3531; 5 of 1452 port registers over
            fail port_skew/func/TT/clk: 0.049006 ns (at most 0.047059), u_output/out_pop$_SDFF_PN0_/CLK at 0.3227, mean 0.2737; 1 of 1452 port registers over
            fail port_skew/func/FF/clk: 0.049351 ns (at most 0.047059), u_output/out_pop$_SDFF_PN0_/CLK at 0.2797, mean 0.2303; 1 of 1452 port registers over
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL orxeq (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other group passed, among them ``frozen`` (4 of 4 against 1.0's DEF), ``power``, ``goals``, ``rtl``, ``equiv``,
``gatesim`` (24 of 24), ``mutants``, ``drc`` and ``lvs``. ``--record`` wrote 17 figures into the clone's
``runs/signoff.csv``. They are not committed, because that file holds the figures of the signed-off release.

All four misses are at the ports, and the three slack misses are within 1.1 ps. The ECO stage saw +6.6 ps and
+6.2 ps where sign-off sees -0.3 ps and -1.1 ps. The likely cause is that the ECO check takes the port budgets from
its own estimate of the mean clock arrival, which on a tree with 73 ps of skew can lie a few ps from sign-off's. This
was not traced. The port skew miss falls where ``runs/cts-4.rst`` left a risk open when the late-leaf step was
removed, but that this step would have moved ``out_pop`` was not checked. ``u_output/out_pop``, a port register of
the output stream, hangs on a leaf 50.0 ps after the mean at SS, against a limit of 47.1 ps (5% of the period).
Route-9 had 18.7 ps.

==============================  ======================  ======================
Figure                          route-9 (1.0)           route-10 (1.1 candidate)
==============================  ======================  ======================
verdict                         SIGNOFF PASS            SIGNOFF FAIL (slack, clocks)
standard-cell power, TT         44.35 mW                37.65 mW (goal 39.9)
clock network power             6.34 mW                 5.15 mW
total with SRAM estimate        77.15 mW                70.46 mW
setup at SS (func)              +3.1 ps                 -0.3 ps (one output port)
hold at FF (func, shift)        +2.5 ps                 -1.1 ps (one input port)
``clk`` skew (sign-off)         39.0 ps                 73.3 ps
port registers from the mean    18.7 ps                 51.6 ps
clock slew at TT                47.0 ps                 56.3 ps
insertion at SS, BUFx2 driver   352.3 / 349.2 ps        353.2 / 348.1 ps
static IR drop                  0.84%                   0.90%
SLVT share (``check-final``)    24.3%                   24.4%
cell area                       17,313 um2              17,287 um2
cells after routing             118,136                 113,864
mutants, control mutants        29 of 30, 19 of 20      29 of 30, 18 of 20
==============================  ======================  ======================

The standard cells draw 15.1% less than 1.0's, and the goal passes with 2.2 mW to spare. The split by unit and class
is in ``runs/power-1.rst``.

Views against 1.0
-----------------

The views of ``make views`` state these insertions and windows, against 1.0's 346.2 / 267.2 / 223.5 ps for ``clk``
and 342.6 / 258.7 / 210.7 ps for ``lite_clk``::

    liberty_views: ss insertion clk mean 347.9 min 326.5 max 399.5 ps over 11874 clock pins
    liberty_views: ss insertion lite_clk mean 341.1 min 334.9 max 345.6 ps over 170 clock pins
    liberty_views: tt insertion clk mean 270.2 min 248.7 max 320.6 ps over 11874 clock pins
    liberty_views: tt insertion lite_clk mean 255.9 min 250.5 max 259.5 ps over 170 clock pins
    liberty_views: ff insertion clk mean 227.8 min 205.4 max 278.6 ps over 11874 clock pins
    liberty_views: ff insertion lite_clk mean 207.4 min 202.2 max 211.1 ps over 170 clock pins
    liberty_views: ff lite_clk may reach its pin from 14.2 ps before to 34.3 ps after clk (crossings inside, derated)

Every mean is within 5 ps of 1.0's, but the FF window no longer contains 1.0's (24.2 ps before to 32.0 ps after), so a
chip tree balanced to 1.0 may bring ``lite_clk`` up to 10 ps too early for 1.1. A scratch session at FF on the
extracted layout found the bound in hold of the configuration copies that a job takes from ``lite_regs``. The worst
path runs from ``u_lite_regs/cfg_delay_init[14]`` (clock at 199.3 ps) to ``u_sequencer/pass_tau[14]``, which now sits
behind the tau gate with its clock at 261.8 ps, with 14.1 ps of hold slack. The next eleven endpoints are the other
``pass_tau`` and ``pass_freq`` bits, at 14.6 to 17.2 ps.

Project checks
--------------

============================  ==========================================================================
Check                         route-10
============================  ==========================================================================
``check-final``               passes with starting utilization open (54.85%, listed); SLVT 24.4%; chains
                              1,695 x 6, 1,696 and 168
``check-clock-tree``          passes at SS and FF: ``clk`` 353.2 ps, skew 73.0 ps at SS; ``lite_clk``
                              348.1 ps; ``clk`` 230.3 ps, skew 73.3 ps at FF
``check-liberty``             passes at SS, TT and FF, every port within 1.5 ps of the layout
``check-abutted``, column     passes for two and four instances; setup +378.4 ps at SS, hold +100.7 ps
                              at FF on every hop
``check-scan``                every chain shifts with 0 errors
``check-xcheck``              passes
``check-frozen``              7 of 7 items against 1.0's DEF
``check-views``               FAIL, 7 of 33 items
============================  ==========================================================================

``check-views`` fails on the FF window (above) and on the arc values at every corner, in the max and min views::

    check_views: FAIL ss arc values: worst -399.9 ps (s_lite_rdata[6] rising_edge from lite_clk rise_transition [0][7]) over 29376 table entries (limit 10), 841 tables over: clk max_clock_tree_path cell_fall; ...
    check_views: FAIL tt arc values: worst -257.5 ps (s_lite_rdata[6] rising_edge from lite_clk rise_transition [0][7]) ...
    check_views: FAIL ff arc values: worst -181.2 ps (s_lite_rdata[1] rising_edge from lite_clk rise_transition [0][7]) ...
    check_views: FAIL, 7 of 33 items: ss arc values, ss min arc values, tt arc values, tt min arc values, ff window, ff arc values, ff min arc values

The mean insertions, the window at SS and TT, the pins and the set of arcs pass. The tables over the limit include
the ``clk`` tree arcs, whose latest sink moved from 364.5 to 399.5 ps at SS with the wider skew, the clock-to-output
arcs of ``m_out_tdata`` and the setup arc of ``lite_rst_n``. The largest difference is on ``s_lite_rdata``, whose driver is stronger in 1.1. Its
clock-to-output rise at SS from ``lite_clk`` grows by 207 ps over the load axis in 1.0 (570.7 to 778.0 ps at the
fastest clock) and by 42 ps in 1.1 (582.9 to 624.5 ps), so 1.1 is 12 ps slower at the smallest load and 153 ps faster
at the largest, and its output transition differs by up to 400 ps. A drop-in held to every table entry needs 1.0's
output drivers on such ports. Which of the other tables differ at the SDC's load of 5 fF, and which at the far corners
of the tables only, was not sorted in this session. Every damaged input of the
project checks failed as it must. ``make signoff`` ended at 06:13 with exit 2, from the sign-off run and
``check-views``, after about 4 h 54 min.


Next
----

Each miss can be mended on this routed database, which is the next step, as an ECO round followed by the views,
sign-off and the own checks again:

* a hold target of at least 24.2 ps plus margin at FF on the paths from ``lite_clk`` to ``clk`` registers, so that the
  window again contains 1.0's;
* ``u_output/out_pop`` moved to an earlier leaf, or given a feed from a higher trunk net, by 3 ps or more;
* a hold buffer on ``s_obs_tdata[31]`` and a resize on the ``m_out_tdata[54]`` path;
* the ECO check reading the port budgets the way sign-off does, so that it sees these misses itself.

Not run or not checked
----------------------

* ``signoff run --release`` was not run, since the run above fails.
* Vt recovery by slack (M7) was not run.
* CI was not run on caddc03 itself. It passed on 6b16bd1 (``ci14``), and the commits between change the pending
  list and the check scripts, which the build above ran.
