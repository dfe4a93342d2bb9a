=====================================
Synthesis timing of revision 1.1
=====================================

The revision's RTL was synthesised with the settings of the frozen RTL (``make build/flow/synth.v
THREADS=4``), and the clock was judged by synthesis's own estimate of the layout. At the start it
reported the 909 ps clock missed by 353 ps. Once a path misses by that much, synthesis relaxes the
whole clock and leaves ripple carry chains in adders elsewhere, so we mended the worst path first
and synthesised again after each change. Runs with a group of paths taken out of timing, or with
a change to extraction or generation, were made in a scratch folder to find the root and are not
kept. The log lines of every run are in ``tools/logs/synth_1_1.txt``.

Paths
-----

**Response FIFO read pointer to the pool's claim, -353 ps.** The estimate named the path from the
response FIFO's read pointer to the waiter pool's claim bits and needed it at 883 ps, the 909 ps
bound of the line flags less setup. The flags were read through the read pointer's 32-way decode
straight into extraction's lookup, so every register that the lookup tag reaches (the claim bits,
the pool's tag compare and the arbiter's turn logic) took the flags' bound as its required time,
and the path ran on through the lookup tag, the attach-tag choice and the pool's compare.

* The response FIFO now loads ``rl_flags_0`` and ``rl_flags_1`` into registers. Each loads only
  when the synchronised write pointer counts its line, which is the cycle before ``rl_avail``
  counts it, so the registered flags hold the same value as the direct read in every cycle in
  which extraction uses them, and the crossing keeps a load qualified by the synchroniser. The
  pop only picks between terms formed from the current read pointer.
* Request issue picks the attach tag, record and extension fields by the level whose turn it is
  rather than by the join. Only one level's output can be on its turn, and the pool reads the
  fields only with ``attach_valid`` or ``extend_valid``, so the pool's compare of the attach tag
  with the lookup tag no longer waits for the grant.

Neither change moves a cycle. The registers first loaded in every cycle (c548d59), and the load
condition was added in c607a71. After c548d59 the path no longer appeared, and the estimate named
the arriving pair in generation instead, missed by 557 ps, with a path in the reorder buffer next
at -552 ps. Both were ripple carry chains of the relaxed build. At c607a71 the same arriving-pair
path misses by 338 ps, since the relaxed netlist shifts with any small change.

**Arriving pair to generation's list registers, -557 ps.** The path runs from extraction's pair
output register through generation's 65-bit degree (``pair_end - pair_start``) to the pending and
current list registers (``p_wrap``, ``c_wrap``, ``p_rem``, ``c_rem``). With the reorder buffer
taken out of timing the clock was still missed by 381 ps on this path, and with generation taken
out it was met with 1 ps to spare, the reorder buffer's path included (both runs at c548d59).
This path is the remaining root, and it lies in extraction and generation, which are not changed
here.

The degree can be formed in extraction before its pair output register and passed to generation
as a new 65-bit port ``pair_degree``, which generation uses in place of its own subtraction in the
bypass. At c548d59, forming one degree after extraction's choice of pair source missed by 234 ps,
because the choice waits on the half-flag lookup. Forming the degree of each of the three sources
(pending table read, join, emit) beside the others and choosing among the results met the clock,
with 4 ps to spare at c548d59 and with 0 ps at c607a71, where the latest path lies inside
generation (from ``rd_seq`` to ``pairs_waiting``). That change is kept as
``runs/synth_1_1_pair_degree.patch`` and is not applied here. Written with the three degrees chosen
inside the branches of the output register's ``if`` chain, the same logic missed by 232 ps at
c548d59, since synthesis then merges the choice into one subtractor.

**Window output through the in-flight compare, +1.5 ps.** With generation out of timing the
latest path ran from the level-2 window's output line through the 64 in-flight compares to
``l2_tag_q``, with 1.5 ps to spare, and with the patch applied it is not among the four latest
paths. It was left as it is.

Figures
-------

=======================  =============  =============  =============  ==============  ==============
Figure                   257c794        c548d59        c607a71        c548d59, patch  c607a71, patch
=======================  =============  =============  =============  ==============  ==============
cells                    125,411        125,317        125,408        126,495         126,887
registers                27,191         27,207         27,207         27,272          27,272
area                     24,225.5       24,223.3       24,250.3       24,435.4        24,456.1
clock estimate, 909 ps   missed by 353  missed by 557  missed by 338  met, 4 ps       met, 0 ps
=======================  =============  =============  =============  ==============  ==============

The patch columns are scratch runs and not commits. The 16 added registers are the two registered
flag bytes, and the patch adds the 65-bit degree register.

Bench
-----

``make bench-verilator`` passed 15 of 16 runs at c548d59 and at c607a71. The ``+floors`` run
failed on the two rate goals alone, as on the release RTL. The bench printed a short-list rate of
1.331 and a degree-2 rate of 0.961 elements per cycle, the release figures. The dependent loop took
5 cycles for aligned and for straddled pairs, and the fill run had all 16 entries of both windows
valid. Every run printed the same lines at both commits as at 257c794, built in a scratch folder
(Verilator's own timing lines aside), with the times of the two rate mismatches included.

The same bench was built in a scratch folder on c548d59 with the patch's change, before its long
lines were wrapped and commented. It passed the same 15 runs, and every run printed the same lines
as on c548d59.

Open
----

* At c607a71 the clock is still missed by 338 ps. It is met only with the patch,
  which belongs to extraction and generation, and then with no time to spare.
* The patch's figures are from synthesis and the bench alone. Nothing was placed, and no
  equivalence check was run on either change.
* The early sign-off run on the synthesised netlist of c607a71 (``signoff run
  signoff/gather_engine.toml -j 4 --early build/flow/synth.v``) passed the sdc and constrained
  checks. The exceptions check failed on the four scan-port exceptions alone, which match no path
  before the scan chains are stitched, and the line-flag bound matched its paths. The crossings
  check, which judges the qualified structure of the flag registers, needs the final layout and
  was not run.
* The line-flag bound of the constraints now ends at the response FIFO's own flag registers. Its
  comment still names extraction as the reader.
