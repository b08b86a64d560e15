Clock pin skew on the release 1.0 layout
========================================

Until this run the integration notes asked the chip for less skew between the ``core_clk`` and
``ctl_clk`` pins than the worst hold slack at FF (5.2 ps), because the paths between the two clocks
had no report of their own. The ECO timing view now reports them each way, and
``scripts/clock_pin_skew.py`` turns them into a limit in each direction.

We ran ``make -j 4 layout-eco-timing`` on the routed DEF of the sign-off run of commit 65d837e
(sha256 85a441bd50bc), one thread a session, in about four minutes. A first try crashed OpenROAD in
``get_property``: a second ``find_timing_paths`` frees the paths of the one before, so the view now
takes the start and end names at once.

Results
-------

Worst slack in ps of the paths between the clocks, and the limit that leaves each way, rounded down:

===========  ======  =============  =============  =============  =============  =======  ========
Mode         Corner  Setup to ctl   Hold to ctl    Setup to core  Hold to core   ctl      ctl
                                                                                 later    earlier
===========  ======  =============  =============  =============  =============  =======  ========
func         SS      336.41         74.40          429.55         52.48          74.4     52.4
func         FF      431.45         36.24          495.69         14.56          36.2     14.5
func_sw_off  SS      336.30         74.31          429.66         52.48          74.3     52.4
func_sw_off  FF      430.89         36.24          496.25         14.56          36.2     14.5
shift        SS      6750.41        74.40          6843.55        52.48          74.4     52.4
shift        FF      6845.46        36.24          6909.69        14.56          36.2     14.5
===========  ======  =============  =============  =============  =============  =======  ========

The ``ctl_clk`` pin may therefore be up to 36.2 ps later than ``core_clk``, limited by hold from
``u_core_access.response_data[29]`` to ``u_axi_regs.rdata[29]`` at FF, and up to 14.5 ps earlier,
limited by hold from ``u_axi_regs.access_data_q[9]`` to ``u_core_access.table_wdata[41]`` at FF.
Both figures keep the constraints' uncertainty (8 ps hold, 35 ps setup) as the block's margin. The
worst setup paths between the clocks run from ``scan_in[10]`` and to ``scan_out[10]``, far from
limiting. Shift mode gives the same hold figures as func.

Hold endpoints by slack:

===========  ======  ==========  ===========  ===========  ===========
Mode         Corner  Worst (ps)  Below 10 ps  Below 15 ps  Below 20 ps
===========  ======  ==========  ===========  ===========  ===========
func         SS      16.4        0            0            4
func         FF      5.2         1,544        5,294        12,184
func_sw_off  SS      16.4        0            0            4
func_sw_off  FF      5.2         1,535        5,209        11,956
shift        SS      16.4        0            0            4
shift        FF      5.2         1,544        5,294        12,184
===========  ======  ==========  ===========  ===========  ===========

The limits were tried once in func at FF, with a source latency on ``ctl_clk`` in the same view.
The first try quoted 14.6 ps, the slack rounded to nearest, and overran the hold slack of 14.56 ps.
The view now writes slacks to 0.01 ps and the script rounds each limit down:

=================  ======================  ========================  ========================  ========================
ctl_clk latency    Hold core to ctl        Setup ctl to core         Setup core to ctl         Hold ctl to core
=================  ======================  ========================  ========================  ========================
0                  36.24                   495.69                    431.45                    14.56
+36.2 ps           0.04                    459.49                    467.65                    50.76
-14.6 ps           50.84                   510.29                    416.85                    -0.04
=================  ======================  ========================  ========================  ========================

Against the sign-off run
------------------------

The run's per-endpoint hold slacks (``timing/MODE/CORNER/sta.tsv``) give 1,542, 5,294 and 12,183 in
func at FF and 1,533, 5,209 and 11,955 in func_sw_off. The view counts two more below 10 ps and one
more below 20 ps, and six endpoints of the run lie within 0.002 ps of each of those bins. Where an
endpoint's worst path is one between the clocks, the run agrees to the figure shown::

    slack  min  hold  0  0.014562  u_core_access.table_wdata[41]$_DFFE_PP_/D  u_axi_regs.access_data_q[9]$_DFFE_PP_/QN
    slack  max  setup 0  0.336405  u_axi_regs.access_data_q[27]$_DFFE_PP_/SI  scan_in[10]

The run lists only each endpoint's worst path, so the limiting core-to-ctl hold path (36.2 ps into
``u_axi_regs.rdata[29]``, whose worst path stays inside ``ctl_clk`` at 31.0 ps) has no figure of the
run to compare with.

Checks seen to fail
-------------------

- ``clock_pin_skew.py`` on copies of these reports stopped with exit 1 on a missing row
  (``no row for hold ctl_clk>core_clk``), a slack of ``n/a``, a missing ``func_sw_off.slow.csv``, a
  repeated row, and a negative slack (``the paths between the clocks fail with the pins together``).
- The view with a false path from ``core_clk`` to ``ctl_clk`` added stopped with ``no setup path in
  group core_clk>ctl_clk of mode func``. Its report stays a temporary file, which make does not move
  into place.
- ``integration_tables.py`` stopped on a view whose ``database.sha256`` names another layout, and
  on a view without ``shift.fast.csv``.

Not done: TT was not timed, the limits were applied only in func at FF, and the chip's own skew
between the pins is not known here.
