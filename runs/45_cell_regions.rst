=====================================================
Run 45: release 1.1's cells by region, measured again
=====================================================

Run 28 split release 1.1's standard cells by floorplan region, for the
compact outline's budget (specification, section 10.6.1). Its table gave
widths that add up to 500.0 µm, against a core of 477.576 µm. This run
measured the same placed layout again with a script of its own,
``scripts/cell_regions.py`` (``make cell-regions``), which takes the column
edges from the run-buffer macros and the core from the rows, and stops
unless the widths add up to the core's width.

A checkout of aa25a03 (release 1.1) built its placed layout at 4 threads
(``make THREADS=4 build/pnr/catfish_ixm_placed.def``), and the script of this
commit read it::

   cell_regions: .../catfish_ixm_placed.def, die 479.736 x 118.260 um, core 477.576 x 116.100 um, split at the run-buffer macros' south edge y = 33.144 um
   region               width um    cells above um2 (%)    cells below um2 (%)
   West column            32.503          158.9 (  6%)           83.7 (  8%)
   West macro group      148.320          486.7 (  4%)         1183.2 ( 25%)
   Center                119.180         5139.9 ( 51%)         1962.5 ( 51%)
   East macro group      148.320          808.5 (  6%)          877.5 ( 18%)
   East column            29.253          398.9 ( 16%)           72.0 (  8%)
   Sum                   477.576         6992.8                4178.9

Every area equals run 28's, so the cells were counted as before. Run 28's
west column ran from the die's edge (33.6 µm), and its east column was given
as 50.6 µm, wider than the 30.3 µm from the east group to the die's edge;
that column's shares were 9% and 4% of an area too large. Run 28's record
and the specification's table now give 32.5 and 29.3 µm, and 16% and 8%.
The compact outline's columns (8 and 19 µm) were sized from the port strips
and the filter macros, not from these widths, so its plan is unchanged.

The same command on release 1.3's placed layouts (run 39's and run 40's
commit) gave, for comparison:

.. code-block:: text

   release 1.1's outline, release 1.3
   West column            32.503          157.6 (  6%)           82.8 (  8%)
   West macro group      148.320          489.0 (  4%)         1153.6 ( 24%)
   Center                119.180         5142.1 ( 51%)         1993.1 ( 52%)
   East macro group      148.320          857.3 (  7%)          863.3 ( 18%)
   East column            29.253          367.6 ( 15%)           89.9 ( 10%)
   Sum                   477.576         7013.5                4182.7

   compact outline, release 1.3
   West column             7.998          219.7 ( 33%)          123.5 ( 48%)
   West macro group      124.320          932.5 (  9%)         2653.0 ( 67%)
   Center                 45.990         2586.2 ( 67%)          881.2 ( 60%)
   East macro group      124.320          915.2 (  9%)         2310.1 ( 58%)
   East column            18.996          270.4 ( 17%)          297.3 ( 49%)
   Sum                   321.624         4924.0                6265.1
