Partition outline at 56%
========================

At RTL freeze the routed partition held 54.6% of a 205.0 by 112.0 um core.
The floorplan sized the core for 56% with a growth allowance of 12% on the
synthesized cells, but the routed layout of commit ``4e3a5c9`` grew less.

.. list-table::
   :header-rows: 1

   * - part
     - planned (um2)
     - routed at ``4e3a5c9`` (um2)
   * - SRAMs
     - 7,421
     - 7,421
   * - cells with scan, as synthesized
     - 4,555
     - 
   * - growth to routing
     - 547 (12%)
     - 
   * - hold buffers
     - 340
     - 
   * - cells and SRAMs
     - 12,863
     - 12,544

The measured growth, beyond the hold allowance, is
(12,544 - 7,421 - 340) / 4,555 - 1 = 5.0%. With that allowance the floorplan
gives a core of 199.9 by 112.05 um and a die of 201.0 by 113.1 um
(22,738 um2, against the goal of at most 22,900). The top follows by its
scripts: 488.2 by 238.7 um (116,514 um2, against at most 117,000), with its
bumps regenerated from the same model.

The floorplan check now holds a routed partition to 55.5-56.5% and a placed
one to 53.0-56.5%, since the tree and the hold buffers come after placement.
A band of 56.3-56.5% failed it on the routed layout, as it should.

.. list-table::
   :header-rows: 1

   * - layout
     - core (um)
     - routed utilization
     - sign-off setup, hold (ps)
   * - ``4e3a5c9``
     - 205.0 x 112.0
     - 54.6%
     - +130.0, +5.3
   * - ``c7adc53``
     - 199.9 x 112.0
     - 56.1%
     - +125.7, +8.2

The second layout was signed off at ``f43a1c9`` with SIGNOFF PASS: 48.8 mW,
and IR drop 0.28% (VDD) and 0.38% (VSS) against its 1.0% share.
