Balanced scan chains of the top
===============================

The top's own core-clock flops were stitched into chains 17 to 19 alone,
while chains 0 to 15 passed straight through the partitions. Shift time
follows the longest chain, so every pattern took about 3,300 shift cycles
although most chains were half as long. The stitch now puts a share of the
top's core-clock flops in front of each partition chain, from ``scan_in[n]``
to the partition's ``scan_in`` pin, and the top's own chains take the rest.
The shares are set so that every chain of a clock comes out at the mean of
that clock's chains. Chain 16 stays alone on ``axil_aclk``.

Both levels were placed with ``make place-engine abstract-engine`` and
``make place-top ENGINE_VIEW_SOURCE=abstract THREADS=4 PNR_THREADS=4`` on
``a4b9467``. The earlier stitch was placed the same way from ``feacacc`` for
comparison, in a copy outside the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier stitch
     - balanced stitch
   * - chains 0 to 15 (``clk``), top flops and partition flops
     - 0 + 1,631 (1,630 for each partition's chain 3)
     - 261 + 1,631 (263 + 1,630)
   * - chains 17 to 19 (``clk``)
     - 3,288, 3,288, 3,287
     - 1,893 each
   * - chain 16 (``axil_aclk``)
     - 377
     - 377
   * - longest chain, so shift cycles per pattern
     - 3,288
     - 1,893
   * - wire of the nets into scan inputs (half-perimeter, functional loads
       included)
     - 117,356 um, longest 180 um
     - 81,590 um, longest 152 um
   * - placed setup at SS, ``core_clk`` and ``axil_clk``
     - +137.1 ps, +436.3 ps
     - +135.9 ps, +426.1 ps
   * - placed standard cells
     - 48,814
     - 48,316

No chain changes clock, so no lockup latch is needed. The reset
synchronizers stay plain and on no chain.

Floorplan check
---------------

The floorplan check now counts a chain's flops inside a partition by
walking the partition's chains in its own layout, and holds each chain
within 10% of the mean of its clock's chains. On the earlier placement it
failed::

    clock clk: 19 chains, mean 1892.4 flops, allowed 1703.1 to 2081.6
    FAIL: chain 0 holds 1631 flops, outside 1703.1 to 2081.6 on clk
    FAIL: chain 17 holds 3288 flops, outside 1703.1 to 2081.6 on clk
    CHECK FAILED: 19 failures in build/scratch/top_placed_old.def

On the balanced placement ``make check-targets ENGINE_VIEW_SOURCE=abstract``
passed at both levels (``clk`` on the partition: 4 chains, mean 1630.8
flops). ``make check-placed-top ENGINE_VIEW_SOURCE=abstract`` passed too.

Scan flush
----------

The flush normally reads the final netlists from sign-off. Here it read
netlists that the router wrote from both placed databases with
``flow/common/write_netlist.tcl``, named by ``SCAN_ENGINE_NETLIST`` and
``SCAN_TOP_NETLIST``. Three bad copies of the top's netlist were made with
``sed`` on the ``.SI`` connections, in a folder outside the repository, and
the flush was run on each at ``e7c048e``'s version of the script.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - chain 17's 102nd flop with ``.SI(1'b0)`` (one link broken)
     - ``FAIL: rxe_top chain 17 ends after 101 flops at net _04892_``
   * - scan inputs of chain 3's 101st flop and chain 17's 102nd flop
       swapped
     - ``FAIL: rxe_top chain 3 reaches scan_out[17]``
   * - scan inputs of chain 17's 102nd and 902nd flops swapped
     - ``SCAN CHECK PASS``, with chain 17 traced as 1,093 flops

The last swap closes the 800 flops between the two links into a loop that
no port reaches. The trace followed the shorter chain, every one of its
bits arrived, and the check passed. The flush now fails on scan flops that
no chain reaches (``9c304de``)::

    chain 17: 1093 flops, inverting
    rxe_engine: all 6523 scan flops are on the chains
    FAIL: 800 of 10240 scan flops of rxe_top are on no chain, such as u_csr.counter[0][10]$_DFFE_PP_,
    u_csr.counter[0][11]$_DFFE_PP_, u_csr.counter[0][20]$_DFFE_PP_
    SCAN CHECK FAIL

With the unchanged netlists ``make check-scan`` passed in 5 minutes::

    rxe_engine: all 6523 scan flops are on the chains
    shifting 4896 cycles through 4 chains
    chain 3: 1630 flops, not inverting, 3264 of 3264 bits arrived
    rxe_top: all 10240 scan flops are on the chains
    shifting 5684 cycles through 20 chains
    chain 0: 1892 flops, not inverting, 3790 of 3790 bits arrived
    chain 16: 377 flops, inverting, 759 of 759 bits arrived
    chain 19: 1893 flops, inverting, 3791 of 3791 bits arrived
    BENCH PASS
    CHECK-SCAN PASS

Not checked
-----------

Only placement was run. The top's new paths from its flops into the
partitions' ``scan_in`` pins have not been through the clock tree, hold
repair, routing or sign-off, and the flush has not run on routed netlists.
