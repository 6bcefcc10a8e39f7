======================================
First synthesis and ``MAX_OBJECTS``
======================================

``MAX_OBJECTS`` sizes the object count of a frame and the linker's track table. The plan asks for 8,
accepts 4 to 12, and asks for the value that brings the first synthesis nearest 33,000 cells. We
synthesized the whole chip at the slow corner with the project's synthesis script, once for each
value from 8 to 12, on the RTL of commit 196506f, and counted standard cells from the netlist.
Logic cells leave out buffers and tie cells, which the floorplan step removes and layout adds
back as it needs them; this is also how the sign-off size check counts.

.. list-table::
   :header-rows: 1

   * - ``MAX_OBJECTS``
     - Standard cells
     - Buffers and ties
     - Logic cells
   * - 8
     - 33,627
     - 1,485
     - 32,142
   * - 9
     - 33,882
     - 1,739
     - 32,143
   * - 10
     - 33,952
     - 1,685
     - 32,267
   * - 11
     - 34,094
     - 1,648
     - 32,446
   * - 12
     - 35,343
     - 1,737
     - 33,606

Eleven comes nearest (554 under), so ``MAX_OBJECTS`` is 11 from commit 3e2333b on. The step to 12
costs 1,160 cells because the object index and the track table then cross a power of two in
several places. Synthesis estimated the clock met with 0.04 ns to spare at 8 objects; the latest
path was the hull's square root.

With the later RTL of commit aafa3e6 the same count at 11 objects gives 33,978 standard cells and
32,445 logic cells. The largest units are the tracer with its moment unit (about 9,000 cells) and the
hull engine (about 8,200); the ten memory wrappers with their collars take about 6,700.
