S2AC hand-off
=============

S2AC goes to chip integration as one hard block, ``s2ac_top``, which holds
four copies of the hardened bank partition ``s2ac_bank``. It is delivered in
two revisions. The base revision is the frozen design. The ECO revision adds
revision A1 in the partition and revision B0 at the top, as the interface
specification describes in section Revisions, and keeps the base revision's
pins, outline, port budgets and constraints. Both revisions are built from
the same checkout, the ECO revision as scripts on the base revision's routed
databases.

S2AC is not signed off. Section Results gives the runs that exist, and
section Open items lists what is still missed.

What is delivered
-----------------

``make handoff`` collects the views of both revisions into
``build/handoff/REVISION/LEVEL/``, where the revision is ``base`` or ``eco``,
and writes ``build/handoff/manifest.txt``. Each revision has the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Content
     - Written by
   * - ``LEVEL.gds``
     - both
     - layout, with the kit's cells and, at the top, the partition's layout
       merged in
     - GDS streaming
   * - ``LEVEL.v``
     - both
     - final netlist, without filler cells
     - finish stage
   * - ``LEVEL.spef``
     - both
     - parasitics of the routed layout, for every corner
     - finish stage
   * - ``LEVEL.func.sdc``
     - both
     - constraints of the functional mode
     - committed in ``constraints/``
   * - ``LEVEL.shift.sdc``
     - both
     - constraints of the scan shift mode
     - committed in ``constraints/``
   * - ``s2ac_bank.lef``
     - partition
     - abstract of the partition, pins and supply pins on M5
     - partition views
   * - ``s2ac_bank_slow.lib``, ``s2ac_bank_fast.lib``, ``s2ac_bank_typical.lib``
     - partition
     - timing model at SS, FF and TT
     - partition views, one corner a session

The top has no abstract of its own in this hand-off. The kit's SRAM macros
have no layout, so the GDS holds them as empty cells, and their timing rests
on a typical view derated by 10%. Every timing figure that involves an SRAM
is therefore an estimate.

Each level has one SPEF, and it serves SS, TT and FF alike. The ASAP7
platform gives one set of extraction rules with a single process corner, so
the finish stage extracts once, and the sign-off command also uses one rule
set for this kit. The corners differ only in the cell and macro Liberty. A
copy for each corner would be the same file three times, so the manifest
lists the one file with ``corners=ss,tt,ff``.

Each timing model is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The models are written from
the functional constraints without port drivers, since the model would
otherwise count the driving cell into every arc. ``scan_en`` is left free, so
the models keep the scan arcs for the top's shift mode.

The constraints are the committed files that sign-off reads. They source
``/opt/signoff/sdc.tcl``, which the sign-off command installs, and which sets
each port budget from the mean clock arrival at the registers of the loaded
layout. To read them on the routed layout, set ``::clock_tree_built`` to 1
first. The clocks are then propagated and the budgets count from the mean
arrival, as the interface specification states them. The functional mode
holds ``scan_en`` at 0 and the shift mode at 1.

The manifest
------------

The manifest begins with a header that names the run, followed by one line
for each file.

.. list-table::
   :header-rows: 1

   * - Header key
     - Meaning
   * - ``build``
     - the build folder that the files were read from
   * - ``build_commit``
     - the commit of the checkout that built that folder, with ``-dirty``
       when its tracked files had changes
   * - ``checkout_commit``
     - the commit of the checkout that collected the files and supplied the
       constraints
   * - ``collected``
     - the time of the collection, in UTC

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - path
     - the file below ``build/handoff``
   * - bytes
     - its size
   * - sha256
     - its SHA-256 digest
   * - modified
     - the modification time of its source in UTC, which for a built file is
       the time at which the build wrote it
   * - source
     - the file that it was copied from
   * - use
     - ``layout``, ``netlist``, ``abstract``, the corner of a timing model,
       the corners of a SPEF or the mode of a constraint file

You can check a copy of the hand-off against its manifest from inside
``build/handoff``::

  awk '!/^#/ && NF == 6 {print $3 "  " $1}' manifest.txt | sha256sum -c

How to rebuild it
-----------------

Link ``build/`` to a scratch folder first, as the README's section Use
describes, and run every command from the checkout's root. ``make handoff``
builds whatever is out of date in both revisions before it collects. A stage
reruns only when the content of one of its inputs changed. When every view
is up to date, the collection takes seconds, and ``build_commit`` is the
checkout's own commit.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make flow``
     - both levels of the base revision to GDS, the partition first, then the
       top on the partition's views
   * - ``make eco-synth``
     - synthesis of both levels of the ECO revision, to which sign-off
       proves the ECO layouts equal
   * - ``make eco-flow``
     - the ECO scripts on the base revision's final databases, finished to
       GDS and views in ``build/eco``
   * - ``make handoff``
     - both revisions, then the collection and the manifest
   * - ``make handoff REVISIONS=base``
     - the base revision alone
   * - ``make handoff-abstracts``
     - copies both revisions' partition abstracts into
       ``handoff/base/s2ac_bank`` and ``handoff/eco/s2ac_bank`` with a
       manifest for each revision
   * - ``make check-handoff-fault``
     - shows that the collection takes a complete stand-in build and refuses
       one without the ECO partition's fast timing model
   * - ``make signoff``
     - every level and ECO layout from a clean checkout, then the sign-off
       command at each level and the project's own checks (takes hours)

To collect from a build folder that another checkout made, name it with
``HANDOFF_BUILD`` and its commit with ``HANDOFF_COMMIT``. That folder is
read as it stands and never rebuilt, so the collection refuses to run
without the commit. The collection fails, and writes no manifest, when any
file is missing, empty, or not of its kind and design.

``S2AC_THREADS`` pins the thread count of every OpenROAD session (8 unless
set). Detailed routing repeats exactly only at a fixed count.

You need these tools. The versions are those of the machine that built the
runs in section Results.

.. list-table::
   :header-rows: 1

   * - Tool
     - Used for
     - Version
   * - Yosys with its built-in ``read_slang``
     - synthesis
     - 0.69
   * - OpenROAD with OpenSTA
     - floorplan to finish, extraction, timing models, flat timing
     - 26Q2
   * - KLayout with its Python module
     - GDS streaming
     - 0.30.8
   * - ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``
     - cells, SRAM views, extraction rules, streaming scripts
     - as installed
   * - ``signoff``
     - sign-off of every level, and ``sdc.tcl`` for the constraints
     - 1.6d
   * - Python 3, GNU make, ``patch``, ``git``
     - the Makefile, the ECO revision's sources, the collection
     - Python 3.11
   * - Verilator and Icarus Verilog
     - the bench and the project's own checks
     - 5.046 and 13.0

Committed partition abstracts
-----------------------------

The partition abstracts of both revisions are also kept in the repository,
in ``handoff/base/s2ac_bank`` and ``handoff/eco/s2ac_bank``, so that the top
can be integrated and checked without rebuilding the partition. Each
partition configuration names its committed LEF and Liberty files under
``[[rebuilt]]``, and sign-off then requires the LEF to equal the one just
built and every Liberty figure to lie within 1% or 0.5 ps of it. The files
are not edited by hand. ``make handoff-abstracts`` writes them from a build,
and you commit them together with the manifest that it writes beside them.
Until the abstracts of the closed runs are committed, the check finds no file
and stands on the pending list. Remove each revision's row when you commit
its abstract, because sign-off fails a pending row under which nothing
fails.

Results
-------

Each sign-off run writes its verdict and every figure to
``build/signoff/NAME/report.json``. A run with ``--record`` writes the main
figures to ``runs/signoff.csv``, and every run that decides something gets a
row in the runs table with its record. The equivalence results are the items
of the ``equiv`` check of each configuration, which proves the final netlist
equal to the synthesized netlist, and for an ECO level to the synthesis of
the patched RTL. The disturbance of an ECO is the figure
``eco_disturbed_cells`` (cells added and moved) of its ``frozen`` check,
held by a goal of each ECO configuration to the specification's 150 cells in
the partition and 300 at the top.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - Configuration
     - Verdict
     - Run
   * - ``s2ac_bank``
     - SIGNOFF PASS, 29 checks passed
     - flow of 97d3470, record Partition pin, clock and tie mends, and the
       top laid out again
   * - ``s2ac_top``
     - SIGNOFF OPEN (not signed off), 27 checks passed; slack and
       electrical open
     - flow of 9d13a22 (second ECO round), same record
   * - ``s2ac_bank_eco``
     - SIGNOFF PASS, 30 checks passed
     - flow of 97d3470, same record
   * - ``s2ac_top_eco``
     - not yet run
     - 

.. list-table:: Equivalence
   :header-rows: 1

   * - Level and revision
     - Result
     - Run
   * - ``s2ac_bank``, base
     - passed, 6 of 6 items
     - flow of 97d3470, whole sign-off run
   * - ``s2ac_top``, base
     - passed, 6 of 6 items
     - flow of 9d13a22, whole sign-off run
   * - ``s2ac_bank``, ECO A
     - passed, 6 of 6 items
     - flow of 97d3470, whole sign-off run
   * - ``s2ac_top``, ECO B
     - not yet run
     - 

.. list-table:: Disturbance
   :header-rows: 1

   * - ECO
     - Limit
     - Cells added and moved
     - Run
   * - A, partition master
     - 150
     - 4 (4 added)
     - flow of 97d3470, whole sign-off run
   * - B, top
     - 300
     - not yet run
     - 

ECO A was applied once to the closed base partition, and its proofs are
listed in the record Equivalence results.

Open items
----------

These are the rows of the sign-off pending list. The list is the reference
and this table follows it.

.. list-table::
   :header-rows: 1

   * - Pending row
     - What is open
   * - ``route_s2ac_top``
     - The bounded route stage on the tree of e4acca1 wrote the top's routed
       database: 54 markers after sixteen iterations, 51 of them
       rectangle-only markers on eleven clock nets of the wide trunk rule
       (``runs/top_route.rst``). That database passes the floorplan and scan
       check, the scan shift and the project's IR check.
   * - ``flat_timing``
     - Flat timing of the top of cfead5d fails in both modes, with
       -443.8 ps of setup at SS in the functional mode.
   * - ``s2ac_top:routing``, ``s2ac_top:drc``, ``s2ac_top:lvs``
     - One iteration of detailed routing leaves rule failures, 15 of 18 deck
       rules failing and 1,331 shorts.
   * - ``s2ac_top:ir``
     - The VSS drop is 9.73% against 1.5% (run of 1cf83c0). The grid has
       been mended since; the project's own check passes on the routed top
       of e4acca1 (1.17%), and no sign-off run has judged it.
   * - ``s2ac_top:slack``
     - Setup misses by 625.7 ps and hold by 292.2 ps at SS (run of 1cf83c0).
       The routed top of e4acca1 reads -120.8 ps of setup and -27.5 ps of
       hold extracted, with the worst paths in the table's loop.
   * - ``s2ac_top:clocks``
     - Port register skew is 147.5 ps against 47.15 ps and clock slew
       133.6 ps against 60 ps (run of 1cf83c0).
   * - ``s2ac_top:electrical``
     - Slew reaches 4.05 ns on 48 pins under one-iteration routing.
   * - ``s2ac_top:levels``
     - The top's sign-off run is on the first pass's partition; no top has
       been signed off on the passing partition.

The top's routed database of e4acca1 has no ECO stage, fill or final views
yet (the ECO stage's setup repair was stopped, ``runs/top_route.rst``), so
no hand-off of the top exists yet.
