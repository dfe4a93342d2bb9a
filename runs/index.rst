====
Runs
====

Each run that decided something has a record here. WNS is setup on core_clk at SS and hold the
worst of both corners and, from the first sign-off on, of both modes, in ps. The flow's own runs
time with estimated wires up to global route and with extracted wires after it, and the sign-off
runs with their own extraction. DRC counts the router's markers, or for a sign-off the deck's
markers outside the rules that stock blocks break too. Area is cells, taps and macros over the
core.

==================  =======================  ==================  =====  ===  ===========  ========  ===  ====  ========================
Run                 Stage reached            Record              WNS    TNS  Hold WNS     Overflow  DRC  Area  Source
==================  =======================  ==================  =====  ===  ===========  ========  ===  ====  ========================
synthesis, 32 deep  placement                place_depth16       +56.6  --   --           --        --   --    commit 1f61149
placement, 16 deep  placement                place_depth16       +45.2  0    +18.3 ideal  0         --   59%   commit 4130b52
first route         detailed route, stopped  route_pin_access    +28.0  0    +10.3        0         --   60%   uncommitted working tree
second route        detailed route           route_rob_grid      +33.0  0    +10.8        0         47   60%   uncommitted working tree
third route         GDS after ECO            route_clean         +53.4  0    +14.0        0         0    60%   uncommitted working tree
first sign-off      20 checks, then killed   signoff_first       +59.8  0    -93.5        --        0    60%   uncommitted working tree
fourth route        GDS after ECO            route_port_buffers  +16.9  0    +10.5        0         0    60%   commit 38a5f67        
sign-off of fixes   8 checks                 signoff_fixes       +29.2  0    +10.7        --        --   60%   commit 38a5f67        
final by groups     13 checks, IR fails      signoff_groups      --     --   --           --        --   60%   commit 6591003        
fifth route         GDS after ECO            power_grid          +3.2   0    +2.8         0         0    60%   commit 686ed99        
first whole run     all checks               signoff_whole       +3.6   0    +1.5         --        0    60%   commit 686ed99        
final whole run     all checks, OPEN         signoff_final       +3.6   0    +9.1         0         0    60%   commit 933bead        
sixth route         GDS after ECO            route_schedule      +29.2  0    +10.4        0         0    60%   commit d275112        
seventh route       GDS after ECO            route_branches      +47.8  0    +11.8        0         0    60%   commit a8e9a4a        
eighth route        GDS after ECO            route_crossings     +24.7  0    +10.4        0         0    70%   commit cd57f33        
revised RTL ECO     GDS after ECO            synth_revision      +24.7  0    +10.4        0         0    70%   commit 28500bd        
revision by groups  22 groups, no function   signoff_revision    +65.4  0    +5.1         --        0    70%   commit 28500bd        
whole run           all checks, OPEN         signoff_closing     +31.1  0    +5.1         0         0    70%   commit 40f5f1e
release run         all checks, FAIL         release             +31.1  0    +5.1         0         0    70%   commit 40f5f1e
CI in steps         placement                ci_time             +36.0  0    +18.4 ideal  0         --   --    commit 20d1f38
trial tree          final database, trial    trial_tree          +23.3  0    +9.7         0         0    57%   commit 5ac2c61
1.1 integration     final database, derived  freeze_outline      +8.2   0    +10.4        0         0    61%   commit 0e98ac4, design 3
1.1 freeze          final database           freeze_outline      +22.4  0    +11.7        0         0    61%   commit 720f8e1
1.1 run A           GDS after ECO            closure_1_1         +7.4   0    +10.5        0         0    61%   working tree on b53091b
1.1 run B           GDS after ECO            closure_1_1         +26.3  0    +11.5        0         0    61%   commit 1c26b59
1.1 run B, groups   16 checks, then stopped  closure_1_1         +38.1  0    +2.7         --        0    61%   commit 1c26b59
1.1 run C           GDS after ECO            closure_1_1         +11.0  0    +10.8        0         0    61%   commit 60dd0e0
1.1 run D, whole    21 checks, then stopped  signoff_1_1         +15.5  0    +0.3         0         0    61%   commit 7d78d3b
1.2 run E           GDS after ECO            closure_1_2         +15.7  0    +15.2        0         0    60%   commit bfae10b
1.2 run F           GDS after ECO            closure_1_2         +3.2   0    +9.9         0         0    61%   working tree of b05e179
1.2 run G           GDS after ECO            closure_1_2         +18.7  0    +15.1        0         0    61%   commit b05e179
1.2 run G, groups   18 checks, one killed    signoff_1_2         +31.5  0    +13.2        --        --   61%   commit b05e179
1.2 run H           GDS after ECO            closure_1_2         +17.4  0    +15.1        0         0    61%   commit 1076099
1.2 run H, groups   see the record           signoff_1_2         +30.8  0    +13.2        --        --   61%   commit 1076099
1.2 run I           GDS after reroute        closure_1_2         +17.4  0    +15.0        0         0    61%   commit 7ec62a0
1.2 run I, groups   stopped, 4 unjudged      signoff_1_2         +30.8  0    +13.3        --        0    61%   commit 7ec62a0
1.2 run I, groups   constraints, record      signoff_1_2         +30.8  0    +13.3        --        0    61%   commit e8cd821
1.2 run I, whole    18 checks, stopped       signoff_1_2         +30.8  0    +13.3        --        0    61%   commit 2027eb7
==================  =======================  ==================  =====  ===  ===========  ========  ===  ====  ========================

The first synthesis, with 32-entry sort windows, was placed before the windows were cut to 16
entries. The first three routes and the first sign-off ran on uncommitted flow scripts on top of
commit 4130b52. The fourth route ran on the working tree from which commit 38a5f67
was made, and the frozen outline of 6591003 rebuilds the same die. The fifth route ran on the
working tree from which commit 686ed99 was made, and its ECO stage again at commit 933bead; the
whole sign-off runs judged those two layouts. The sixth route ran three times, and its row gives
the third, the flow of commit d275112. The seventh route's row gives its second run, the flow of
commit a8e9a4a, which a repeat in a clean build folder matched. The eighth route is the first on the
revised netlist, and its row gives the third run, the flow of commit cd57f33. ``runs/signoff.csv`` holds the
figures that two sign-off groups of revision 1.2's run I recorded (written by the sign-off
command's --record, ``signoff_1_2``).

Two records read the final layout of the fifth route (the layout of ``signoff_final``) without
changing it. ``hold_buffers`` is written by ``make hold-report`` and gives the hold buffers at FF
by cell, mode, clock and path group. ``views_check`` records the hand-off views of ``make views``
and their read-back by ``make views-check``.

``short_list_rate`` records the three attempts at the short-list rate on the bench alone and a
fourth built as an experiment (its patch is ``short_list_rate_attempt4.patch``), and
``synth_revision`` the synthesis of the revised RTL and its layout at commit 28500bd, which the
sign-off by groups (``signoff_revision``) judged. ``signoff_closing`` is the whole run of the
closing commit from a clean checkout, whose flow rebuilt the same layout, and it renewed
``runs/signoff.csv``. ``release`` is the release run of the same commit on the same build, which
failed on the two pending rates alone, since a release allows nothing pending. ``bench_faults``
records the faults check that sees two merge-run checks fail on planted faults.

Revision 1.1 has these records. ``synth_1_1`` gives the synthesis timing of the revision at
synthesis's own estimate, with the change to extraction and generation that met the clock at the
time kept as ``synth_1_1_pair_degree.patch``. ``short_list_rate`` goes on with attempts 5 to 7 at
the short-list and degree-2 rates. ``formed_pair_loop`` times the dependent loop of a straddled
pair formed from its neighbours' pairs (``make bench-formed``), which first took 8 cycles against
the limit of 5, and the register that brought it to 5. ``formed_pause`` records the pipeline
model's case of a formed pair after a pause in the vertex stream, its test and its fix.
``freeze_1_1`` declares the RTL freeze of revision 1.1 and gives its synthesis and bench figures,
and ``mutants_1_1`` the mutant runs of the revision.

``ci_time`` records the step times of CI before and after its steps were run side by side, and
its row gives the placement that the first run of the new CI made on a shared machine.

``trial_tree`` places and routes the 1.0 netlist in the outline projected for 135,000 cells
(231.444 x 210.600 um), through the ECO and the final database but not the GDS, to measure the
core_clk tree before the revision's outline is fixed. Its row gives design 1, the committed tree,
and the record compares three further tree designs, each a commit of its own.

``freeze_outline`` derives revision 1.1's outline from its own netlist at 53% and 1.1:1, places the
netlist in it and routes tree designs 1 and 3 of ``trial_tree`` there. Its first row gives design 3 on the
integration netlist, run from commit 0e98ac4 with the tree stage of commit 7fe637d, and the
second row the committed flow on the frozen netlist, with the outline and tree committed at the
freeze.

``closure_1_1`` closes revision 1.1's layout by class. Runs A to C are the flow from synthesis on
the re-derived clock schedule, with slower macro clock buffers and a setup margin (B), and with
the input ports' nets kept from repair (C). Run B was also judged by the sign-off command in
groups, which found an unbuffered reset port and a gap of 8.8 ps between the flow's and
sign-off's shift-mode hold at FF. ``signoff_1_1`` is the whole sign-off run of the closing commit
from a clean checkout, whose flow is run D.

``reset_steer`` records the structural check of reset assertion on the RTL (``make
own-reset-steer``): what it lists before and after the revision 1.2 repairs, and its runs on a good
and a bad copy. ``repairs_1_2`` records the five repairs of revision 1.2, the runs that fail before
them and pass after, and the degree-2 rate. ``degree2_rate`` measures that rate over memory seeds
and over commands queued back to back, with and without the packing repair, and finds its cause.

``closure_1_2`` lays out revision 1.2 four times: run E on the first repairs, run F on the final
RTL with the synchronisers' shift hold padded, run G with a setup margin in the ECO, and run H with
the scan_en tree's slew repaired, and run I reroutes run H's one net with a rule fault.
``signoff_1_2`` judges runs G and H by sign-off groups, and run I by a whole run that was stopped
and groups that judged the checks it had not reached, among them the four constraint checks and
the groups that wrote ``runs/signoff.csv``, and by a second whole run, of commit 2027eb7, that was
stopped in the func-mode constraint audit after 18 checks had passed; the layout group of run G
was killed when the machine ran out of memory.
