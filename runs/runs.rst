.. ============================================================================
.. runs.rst    Table of the flow runs of pimc
.. ============================================================================

====
Runs
====

Every run that decided something is listed in the following table, with a
record of its own beside this file. Slack is setup at SS (0.63 V, 100 C) with
5% OCV and 27 ps uncertainty, on placement parasitics up to R03 and on the
sign-off's extraction for R04, where hold is at FF. Later rows give the slack
of the last stage reached: placement parasitics for a placement, the route
estimate for global route, the flow's own extraction for R14, and the
sign-off's extraction for a sign-off. R21c is R21's routed block through
the later ECO and clock stage (its record, section 1). Row 1.0 is the
release run on R21c's database (runs/release_1_0.rst). R22, the
make signoff from an empty build folder, rebuilt R21c bit for bit and
signed off PASS (runs/r22_clean_rebuild.rst). R23 is release 1.1's ECO on
R21c's final database, routed only on its changed nets, so it has no
overflow figure (runs/r23_eco_1_1.rst), and row 1.1 is the release run on
its database (runs/release_1_1.rst). R24 is the make signoff of both
releases from an empty build folder, which spans two sessions, R25 the same
recipe resumed after release 1.0 on R22's build, and R26 the sign-off's
source groups with the hold rounds of release 1.1's bench. R27 is release
1.2's layout from an empty build folder (runs/r27_truncation_layout.rst), and
R28 routes R27's global route through the ECO, the hand-off and make signoff
(runs/r28_routed_eco.rst; SIGNOFF FAIL on hold at FF). R29 lays out the
tree with the gradient truncated toward zero from synthesis at commit
``d8a6929``, and its layout-mend stage of commit ``8450838`` mends the two
findings of its first sign-off, after which make signoff passed
(runs/r29_gradient_layout.rst). The DRC column is the router's count;
the GDS of a sign-off run also went through the kit's deck, which failed
R15's (section 5 of its record) and passed R16's. Columns that the
run did not reach are marked with a dash. Areas include the eight macros, and
a count in parentheses is of cells where no area was recorded.

.. table:: Runs

   ======  ==========  ===================  =========  ===========  ======  ========  =====  ====================
   Run     Commit      Stage reached        WNS (ps)   TNS (ns)     Hold    Overflow  DRC    Area (um2)
   ======  ==========  ===================  =========  ===========  ======  ========  =====  ====================
   R01a    5008ab5     synthesis, TAPS 3    --         --           --      --        --     18,840 (117,890 cells)
   R01b    5008ab5     synthesis, TAPS 2    --         --           --      --        --     17,843 (110,821 cells)
   R01c    11a25b0     synthesis, Booth     --         --           --      --        --     17,238 (106,102 cells)
   R02     fdc40db     detailed placement   -332.3     -336.1       --      0.099     --     18,470 (106,915 cells)
   R03     3d56a60     detailed placement   -233.8     -210.9       --      0.100     --     20,228 (120,933 cells)
   R04     b91c360     GDS, full sign-off   -345.4     -223.7       -4.3    0         0      21,234 (132,328 cells)
   R05     6ff834d     GDS, make signoff    -404.4     -166.5       +0.5    0         0      21,324 (133,560 cells)
   R06     6ff834d     synthesis by unit    --         --           --      --        --     19,476 (127,479 cells)
   R07     8dfcee4     detailed placement   -311.3     -449.6       --      --        --     (117,197 cells)
   R08     df42c1c     detailed placement   -198.2     -217.6       --      --        --     (98,629 cells)
   R09     fe1eea5     detailed placement   -219.7     -117.8       --      --        --     (105,278 cells)
   R10     4072430     clock tree trials    -266.9     --           +10.9   --        --     on R04's placement
   R11     fbdb130     global route         -273.7     -235.3       -0.9    0         --     (smaller RTL, new tree)
   R12     ef57ec8     GDS, make signoff    -264.3     -182.9       -3.3    0         0      14,787 w/o macros
   R13     b658b41     placement study      -46.8      -1.5         --      --        --     (106,105 cells)
   R14     b242814     detail route         -76.8      --           -0.7    0         0      (107,070 cells)
   R15     a9ff129     GDS, ECO, signoff    -57.0      -4.7         +7.4    0         0      (107,829 cells)
   R16     9825f27     GDS, make signoff    -58.6      -4.9         +5.3    0         0      16,070 w/o macros
   R17     0a3c78c     GDS, ECO, signoff    -41.2      -0.4         +5.8    0         0      16,071 w/o macros
   R18     25cccd1     tree on, signoff     -28.9      -0.3         +0.7    0         0      16,071 w/o macros
   R19     a43c3da     tree on, signoff     -15.1      -0.1         +9.6    0         0      16,223 w/o macros
   R20     151a1dd     tree on, signoff     -24.9      -0.06        +7.3    0         0      16,093 w/o macros
   R21     f5144c2     GDS, make signoff    -9.5       -0.01        +8.5    0         0      16,134 w/o macros
   R21c    88c51aa     ECO on, signoff      +0.2       0            +8.5    0         0      16,134 w/o macros
   1.0     e2aeaeb     release run of R21c  +0.2       0            +8.5    0         0      16,134 w/o macros
   R22     e2aeaeb     GDS, make signoff    +0.2       0            +8.5    0         0      16,134 w/o macros
   R23     9824013     ECO 1.1, signoff     +0.1       0            +8.5    --        0      16,145 w/o macros
   1.1     d023f57     release run of R23   +0.1       0            +8.5    --        0      16,145 w/o macros
   R24     d2721fe     1.0 GDS, ECO cones   +0.2       0            +8.5    0         0      identical to R22
   R25     d2721fe     ECO, make signoff    +0.1       0            +8.5    --        0      16,145 w/o macros
   R26     03d2ee0     bench and mutants    --         --           --      --        --     20 of 20 control mutants
   R27     f6b07a8     global route, 1.2    -44.6      -2.12        +14.3   0         --     (120,682 cells)
   R28     0e24562     GDS, make signoff    +0.1       0            -0.35   0         0      16,237 w/o macros
   R29     8450838     mends, make signoff  +1.7       0            +4.5    0         0      16,353 w/o macros
   ======  ==========  ===================  =========  ===========  ======  ========  =====  ====================
