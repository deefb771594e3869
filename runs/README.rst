Runs
====

Each row is a run that decided something. The records beside this table give
the cause, the fix and the figures. Timing is at SS for setup and FF for hold,
with ideal clocks until the clock tree exists. Overflow is the global-route
overflow in gcell edges over their adjusted capacity (in the last run each of
them still had free tracks), DRC the router's violation count, and area the
design area of cells and macros.

==========================  ===========  ========  ========  ========  ========  =====  ==========
Run                         Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
                                                             (ps)                       (um2)
==========================  ===========  ========  ========  ========  ========  =====  ==========
first-synthesis (four)      synthesis    -114      n/a       n/a       n/a       n/a    25,151
first-synthesis (three)     synthesis    -76       n/a       n/a       n/a       n/a    18,976
placement-four-channels     placement    -28.8     -402.6    0.0       0         n/a    28,103
placement-three-rvt         placement    -71.5     n/a       +0.1      n/a       n/a    n/a
placement-three-channels    placement    +9.8      0         -10.3     n/a       n/a    21,140
route-first-signoff         sign-off     +14.6     0         -34.8     0         0      22,086
route-second-signoff        sign-off     +27.4     0         +5.6      0         0      22,109
outline-and-grid            sign-off     +12.5     0         +5.2      0         0      22,442
clock-tree-balance          sign-off     +19.1     0         +5.8      48        0      22,090
fixed-outline-and-pins      sign-off     +17.4     0         +7.9      68        0      22,065
release-1.0                 release      +17.4     0         +7.9      68        0      22,065
gated-macro-clocks          sign-off     +18.9     0         +7.9      81        0      21,928
release-1.1                 release      +18.9     0         +7.9      81        0      21,928
x4-signoff (window 36)      sign-off     +31.7     0         +7.4      n/a       0      29,128
x4-signoff (window 24)      sign-off     +26.5     0         +7.8      n/a       0      29,062
x4-signoff (port moves)     sign-off     +26.8     0         +6.0      n/a       0      28,925
x4-signoff                  sign-off     +26.9     0         +5.4      159       0      28,981
x4-tree-1                   route        n/a       n/a       n/a       136       0      28,351
x4-tree-2                   route        +30.0     0         +2.1      143       0      28,760
x4-tree-3                   route        n/a       n/a       n/a       131       0      28,868
x4-tree-4                   route        +31.0     0         +10.0     159       0      28,958
x4-signoff-2                sign-off     +31.0     0         +10.0     159       0      28,958
release-2.0                 release      +31.0     0         +10.0     159       0      28,958
x4-eco1 (centre placement)  ECO          -162.1    n/a       +6.4      n/a       0      n/a
x4-eco1 (read gates)        ECO          +30.5     0         +6.6      n/a       0      n/a
x4-eco1 (set gates)         ECO          -54.9     n/a       +10.0     n/a       0      n/a
x4-eco1                     sign-off     +25.2     0         +9.9      n/a       0      28,990
release-2.1                 release      +25.2     0         +9.9      n/a       0      28,990
x4-spares                   sign-off     +25.2     0         +9.9      n/a       0      29,063
release-2.2                 release      +25.2     0         +9.9      n/a       0      29,063
x4-eco2 (attempt 4)         ECO          +1.8      0         +10.0     n/a       0      n/a
repairs (first layout)      sign-off     n/a       n/a       n/a       61        0      21,993
repairs (three channels)    sign-off     +20.2     0         +6.2      42        0      21,721
repairs (four channels)     sign-off     +27.2     0         +10.5     136       0      28,931
release-3.0                 release      +27.2     0         +10.5     136       0      28,931
release-1.2                 release      +20.2     0         +6.2      42        0      21,721
==========================  ===========  ========  ========  ========  ========  =====  ==========

The first four-channel rows are in the record ``x4-signoff.rst``. Its trial
rows were timed by the sign-off command's parasitics and slack checks alone,
and their overflow was not kept. The ``x4-tree`` rows are in
``x4-tree-balance.rst``. Each was extracted by the sign-off command's
parasitics check and judged with the project's clock check, and two of them
were timed by its slack check too. Their overflow is the last global route's.
The whole sign-off of that layout is ``x4-signoff-2.rst``. The ``x4-eco1``
rows are the ECO of release 2.1 in ``x4-eco1.rst``, the first and the third
timed by the layout tool's own extraction and the second by the sign-off
command's slack check. An ECO has no global route of its own, so they give no
overflow. The ``x4-spares`` row is release 2.2's spare stage in
``x4-spares.rst``, and ``x4-spares-mutants.rst`` gives its bench's answer to
the surviving mutants. The ``x4-eco2`` row is release 2.3's best attempt, timed
by the flow's own report, in ``x4-eco2.rst``. The ``repairs`` rows are in
``rtl-repairs.rst``: the first layout's partial sign-off failed on the
electrical and crossings checks and was not timed, and the other two were
timed by the sign-off command's slack check.

The picture ``placed.png`` is made from the placed layout by ``make picture``,
and ``routed.png`` the same way from the final layout's picture.
``x4_placed.png``, ``x4_routed.png`` and ``x4_clock_report.txt`` are the
same for the four-channel layout (``make x4-picture``, ``make x4-layout-checks``).
The pictures and clock reports of the three-channel and four-channel layouts
are those of releases 1.2 and 3.0. ``x4_eco1_routed.png``,
``x4_eco1_cells.png`` (the new cells marked) and ``x4_eco1_clock_report.txt``
are those of release 2.1 (``make x4-eco1-picture``, ``make
x4-eco1-layout-checks`` at ed18dab). ``x4_spares_routed.png``,
``x4_spares_cells.png`` (the spares marked) and ``x4_spares_clock_report.txt``
are those of release 2.2 (``make x4-spares-picture``, ``make
x4-spares-layout-checks`` at fd2927a).
``clock_report.txt`` is written by ``make clock-report``, and ``signoff.csv``
by the sign-off command's ``--record``.
