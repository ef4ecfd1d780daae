Top: placed timing after the correlator bus change
==================================================

Three runs of ``make place-top`` on 8 and 6 cores, each through detailed
placement with ideal clocks, at the slow corner with 5% derates and the
specification's uncertainties. The partition's views are those of part-6.

Before the bus change (commit 07bb493) the worst setup path ran from the
write index at the west end to a bank's stream register:

::

   Startpoint: u_wr_port.index_late[1]   Endpoint: u_bank4.kb_bit[0]   -1.13 ns

Moving the delays into the banks and bringing the correlator's reads back on
two OR chains (commit 2b0939f) took that path off the list, but the placer
then moved the correlator, and its track select had to reach the 32-way
sample choice along the whole south edge in one cycle:

::

   Startpoint: u_corr.track[3]           Endpoint: u_rd_port.corr_sample[2]  -1.45 ns

The select is now registered in the sample strip a cycle behind the
correlator. That is safe because a search sums no sample for 128 samples
after its track is chosen, and all twelve bench runs still pass. The worst
setup check left is the release of the core reset synchronizer into the far
sample registers (recovery), which the tree's repair handled in top-6.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup WNS ns
     - Setup TNS ns
     - Hold TNS ns (before the tree)
   * - 07bb493
     - before the bus change
     - -1.13
     - -9.31
     - -38.7
   * - 2b0939f
     - delay bus and read chains
     - -1.45
     - -42.60
     - -33.4
   * - a6ae806
     - track select registered in the strip
     - -0.44
     - -9.70
     - -40.3

Not run: the clock tree, global and detailed routing of the top on this RTL.
