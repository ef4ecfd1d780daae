Top: 30 ps of margin inside the insertion-delay window
======================================================

Runs top-32, part-16 and part-17, on 8 cores (the partition trials on 6).
Release 1.0 held every region of the clock report inside 4.4 to 5.0 ns, but
the history tree (GH) ran from 4.411 to 4.995 ns and the ungated tree from
4.408 to 4.995 ns, so 8 and 5 ps were left at the ends. Taken back through
the 5% derates, the window is 4.632 to 4.762 ns nominal, and those two
regions used 115 ps of its 130. Any later change of the top, this release's
new partition views included, then has to sweep them back in. The target
was every region inside 4.43 to 4.97 ns (4.663 to 4.733 ns nominal, 70 ps),
and ``make check-clock-margin`` now reads that from the functional clock
report at the slow corner. On release 1.0's report it fails on G0, G1, G3,
GH, the ungated tree and ``clk_ring``.

The partition's own spread
--------------------------

A partition's flops sit behind its clock pin by its own tree. In release
1.0 they spread over 57 ps nominal, and in this release's partition over
68 ps (top-32's clock rounds, which take the partitions' flops from the flat report). A region that spreads over 68 ps
can only be placed in a 70 ps window to within 1 ps, which no change of a
branch buffer or delay cell reaches. Everything below was aimed at that
spread, or at the top's two large trees.

Attempts
--------

* top-32: the ECO aimed at the narrow window (its window, aim, ceiling and
  floor moved in by 30 ps, and whole branches moved while their spread
  left a third of the room on either side). The four partition branches
  were never moved, as their spread did not fit. The history and ungated
  trees swung by 100 to 250 ps from round to round as some 100 delay cells
  went in each round (ungated 4.685 to 4.908 ns nominal in round 4, 4.496
  to 4.650 in round 5). The run was stopped after six rounds.

  ::

     round 5, nominal, slow corner
     region     sinks             now        foreseen
     G0             1   4.582   4.650   4.582   4.650
     GH          5598   4.587   4.754   4.586   4.724
     clk_ring     442   4.604   4.711   4.604   4.711
     ungated      933   4.496   4.650   4.617   4.725

* part-16: a fine trim of the partition's tree after the balancing. The
  balancing's smallest delay cell adds about 90 ps, so it leaves the
  sinks that far apart. Each leaf buffer whose sinks lay more than 15 ps
  from the median took the next size, kept only where its sinks came nearer
  and no sink left the spread. Of the leaf buffers tried, 5 were kept. A larger leaf buffer loads the net above it, and its siblings came
  out up to 20 ps later (the latest sink of all went from 1.468 to 1.487 ns
  when ``clkbuf_leaf_20`` went from four to eight drive). The spread stayed
  at 69 ps by the balancing's estimate.
* part-17: the tree builder given a bound of 30 ps on skew. It built the
  partition's tree to 55 ps instead of 65, and reported that it keeps 77 ps
  back for what legalizing and routing may add, so that a bound of about
  114 ps would leave it room:

  ::

     [INFO CTS-0911] The tree is balanced: 77 ps are kept back for what cells, legalizing and
     routing may add to a tree with skew on purpose (they mostly add less), which takes up the
     limit of 30 ps. A limit of about 114 ps leaves room.
     [INFO CTS-0901]  Latency 735.7 - 791.0 ps, skew 55.3 ps, largest slew at a register 92.2 ps

None of the three brought a partition under about 45 ps of its own spread,
which the top would need to place it with 12 ps of room on either side, so
none was taken further. The window of the specification, 4.4 to 5.0 ns, is
met as before; the 30 ps margin stays open with the figures of the release
run in the README. What would close it is a partition tree balanced to some
30 ps, for example with delay cells at the leaves on top of a common offset
(several hundred cells in each partition, which costs clock power that the
release's power target does not leave), and the history and ungated trees
split into branches of their own (the ``rd_port`` strip, the ring node and
the west end), which the ECO can then move one by one.
