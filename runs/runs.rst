.. =============================================================================
.. runs.rst    Joliet-CIX run table
.. =============================================================================

Joliet-CIX Runs
===============

Each run below decided something. The table gives the last stage reached and
the figures of that stage. WNS and TNS are setup figures at SS for clk_core,
in ps, from the flow's own timing with ideal clocks before the clock tree.
Hold is the worst of the slow and fast corners. Overflow and DRC columns stay
empty until a run reaches the stage that measures them. Area is the core area with the standard-cell area in brackets.

=====  =======  ==============  ======  ===  =====  ========  ===  ==================  =========================
Run    Commit   Stage reached   WNS     TNS  Hold   Overflow  DRC  Area (um2)          Record
=====  =======  ==============  ======  ===  =====  ========  ===  ==================  =========================
R001   219a4ed  synthesis       +292.6  0    --     --        --   -- (4,005.8)        r001_trial_synthesis.rst
R002   d9b5761  placement       +138.6  0    --     --        --   35,131.4 (5,414.6)  r002_first_placement.rst
R003   f5b38ee  placement       +124.1  0    --     --        --   35,131.4 (5,375.5)  r003_scan_enable.rst
R004   1674b7e  global route    +3.4    0    -48.5  0         --   35,131.4 (--)       r004_first_clock_tree.rst
=====  =======  ==============  ======  ===  =====  ========  ===  ==================  =========================
