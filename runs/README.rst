..
   ----------------------------------------------------------------------
   README.rst
   Table of layout and synthesis runs
   ----------------------------------------------------------------------

============
Run records
============

Each run that decided something has a record beside this table. Slack is at
SS with the grade derates, in ps, for the ``func`` mode. Area is the
standard-cell area in um2, macros excluded. A dash marks a figure that the
run did not produce.

======  ==========  ============  ======  =======  ======  ========  =====  =======  ====================================
Run     Commit      Stage         WNS     TNS      Hold    Overflow  DRC    Area     Record
======  ==========  ============  ======  =======  ======  ========  =====  =======  ====================================
001     fde3952     synthesis     --      --       --      --        --     6,833    ``001_first_synthesis.rst``
002     065ee11     placement     -21.5   -21.5    +14.5   --        --     9,597    ``002_first_placement.rst``
003     07d87a7     final         +113.7  0        +9.4    0         1,228  9,697    ``003_first_route.rst``
004     70257c2     sign-off      +128.1  0        +9.2    0         1,511  9,697    ``004_first_signoff.rst``
005     547e67d     final         +60.6   0        +11.4   0         --     --       ``005_repair_cells.rst``
006     bbe7a95     sign-off      +77.8   0        +11.4   0         0      9,577    ``006_signoff_pass.rst``
007     bbe7a95     reports       +77.8   0        +11.4   --        --     9,577    ``007_review_findings.rst``
008     4dbdbf3     sign-off      +78.5   0        +15.9   0         0      9,638    ``008_closure.rst``
009     1366c1d     release       +78.5   0        +15.9   0         0      9,638    ``009_release.rst``
010     99a89e4     ECO 1         +78.5   0        +15.9   0         0      9,639    ``010_eco1.rst``
011     e6cdcdc     release 1.1   +78.5   0        +15.9   0         0      9,639    ``011_release_1_1.rst``
012     eb74bd0     2.0 trials    +109.9  0        +7.7    0         --     9,325    ``012_rev2_trials.rst``
013     ac24366     release 2.0   +109.9  0        +7.7    0         0      9,325    ``013_release_2_0.rst``
014     e573571     ECO 2         +109.8  0        +7.6    0         0      9,325    ``014_eco2.rst``
015     350afc8     release 2.1   +109.8  0        +7.6    0         0      9,325    ``015_release_2_1.rst``
016     2fe249e     release 2.1   +109.8  0        +7.6    0         0      9,325    ``016_release_2_1.rst``
017     d3e9415     3.0 trials    +67.1   0        +4.3    0         0      9,211    ``017_ways4_trials.rst``
018     c9a0346     release 3.0   +67.1   0        +4.3    0         0      9,211    ``018_release_3_0.rst``
019     cbde237     4.0 trials    +64.2   0        +7.4    0         0      9,217    ``019_speed_trials.rst``
020     6c7d672     DRC windows   --      --       --      --        0      --       ``020_drc_windows.rst``
021     c303df5     six layouts   +64.2   0        +7.4    0         0      9,217    ``021_clean_layouts.rst``
022     bb33c57     release 4.0   +64.2   0        +7.4    0         0      9,217    ``022_release_4_0.rst``
023     4712c36     release 2.2   +98.2   0        +6.5    0         0      9,283    ``023_bubble_mend.rst``
023     4712c36     release 3.1   +50.1   0        +7.3    0         0      9,190    ``023_bubble_mend.rst``
023     4712c36     release 4.1   +69.8   0        +2.2    0         0      9,223    ``023_bubble_mend.rst``
024     3efac76     clean 2.2     +98.2   0        +6.5    0         0      9,283    ``024_clean_signoff.rst``
024     3efac76     clean 3.1     +50.1   0        +7.3    0         0      9,190    ``024_clean_signoff.rst``
024     3efac76     clean 4.1     +69.8   0        +2.2    0         0      9,223    ``024_clean_signoff.rst``
======  ==========  ============  ======  =======  ======  ========  =====  =======  ====================================
