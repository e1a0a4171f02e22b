Full and half adder cells barred (r05)
======================================

The longest paths of r01 ran through chains of ``FAx1`` cells (about 100 ps each at SS) in the population count of the active walkers. r05 barred ``FAx1`` and ``HAxp5`` in synthesis and ran the flow of r04 otherwise unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r04 (adder cells free)
     - r05 (adder cells barred)
   * - Synthesized cells
     - 66,489
     - 66,592
   * - WNS
     - 5.2 ps
     - -51.7 ps
   * - TNS
     - 0 ps
     - -462.1 ps

Synthesis built the counts from plain gates, which were no faster, and the other paths lost what repair gave to them. The adder cells stay free, and the population count is listed as an RTL path in r04.
