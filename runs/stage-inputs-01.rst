stage-inputs-01: flow variables and stage inputs
================================================

Before commit ``317a958`` two things made one level's build follow another
file's text rather than its content. The compact level ran the shared
floorplan and placement scripts from an edited copy of their text
(``flow/compact/stage.tcl``), and the lower-power and compact route hooks ran
parts of other hooks from their text. And release 1.1's and 1.3's source
copies held every file under ``doc/``, so that an edit of the plan changed the
copies' hash and synthesized releases 1.5 and 1.6 again.

Changes
-------

=====================================  ==========================================================
before                                 after (commit ``317a958``)
=====================================  ==========================================================
``set rows 500`` edited to 466         ``FLOW_CORE_ROWS``, set by ``flow/compact.mk``
``-density 0.60`` edited to 0.70       ``FLOW_PLACE_DENSITY``, set by ``flow/compact.mk``
grade's spare stop edited to 88        ``spare_cluster_count``, set by ``flow/lp/route_start.tcl``
port buffer step run from its heading  ``flow/lp/port_buffers.tcl``, sourced by both hooks
copies hold all of ``doc/``            copies hold ``doc/interface.rst`` alone
synthesis hashes the copy's stamp      synthesis hashes the sources its file list names
compact density hashed by floorplan    compact density hashed by placement
=====================================  ==========================================================

``make script-reads`` searches ``flow/`` for a Tcl ``eval``, an ``info
script`` that renames the running script, and a recipe that edits a Tcl
script on its way to a tool::

   script_reads: 62 scripts searched, 0 run another script's text

On the scripts of commit ``4482918`` it finds the four reads that this
record removes (``flow/compact/stage.tcl`` lines 24 and 25,
``flow/compact/route_start.tcl`` line 22, ``flow/lp/route_start.tcl`` line 17),
and ``make script-reads-case`` fails on ``tests/cases/script_reads_bad.tcl``
and ``.mk``. ``flow/handoff_check.tcl`` still reads the pin lists of
``flow/floorplan.tcl`` as text to compare them with the LEF, and runs none of
it.

Rebuild
-------

With the new scripts every stage of every level ran again in the working
build, on cores 0 to 7 with 8 threads and the grade on cores 8 to 14 with 7,
as ``make signoff`` runs them. Each GDS came out as released::

   compact: GDS md5 f5e29c84c86c482d26290bb29cbbd874, release 1.6 f5e29c84c86c482d26290bb29cbbd874
   base: GDS md5 355951f14733f3330acf2b9d573fcd2e, release 1.0 355951f14733f3330acf2b9d573fcd2e
   eco: GDS md5 b091f7dae9b94df8cb698d7dc558e91a, release 1.1 b091f7dae9b94df8cb698d7dc558e91a
   spares: GDS md5 e273001a44a142b3122bf8c258571aa3, release 1.2 e273001a44a142b3122bf8c258571aa3
   eco2: GDS md5 caa095a5d3e8f032ce878adb8f741af4, release 1.3 caa095a5d3e8f032ce878adb8f741af4
   lp: GDS md5 11340e27507330bf15d3906ad3278875, release 1.5 11340e27507330bf15d3906ad3278875
   fast: GDS md5 58d01a0992e67a00f4f69d7534ad4a87, release 1.4 58d01a0992e67a00f4f69d7534ad4a87

The lower-power level's route stage printed the same spare and port buffer
lines as before (``lp: 88 spare clusters placed, release 1.2's count, every
sample within 14.21 um of one``, ``lp: 1 input port buffers restored``), and
the compact level's ``compact: 73 spare clusters placed, every sample within
14.00 um of one``.

Document and RTL edits
----------------------

With every level up to date, a line was appended to ``doc/plan.rst``,
``doc/design_review.rst``, ``doc/integration.rst``, ``doc/releases.rst`` and
``README.md``, and every level's GDS and synthesis targets were made::

   make gds eco-gds spares-gds eco2-gds fast-gds lp-gds compact-gds \
     eco-synth eco2-synth fast-synth lp-synth compact-synth
   make: Nothing to be done for 'fast-synth'.
   make: Nothing to be done for 'lp-synth'.
   make: Nothing to be done for 'compact-synth'.

Nothing ran, and no stamp under ``build/`` changed (the same md5 over all of
them before and after). An edit of ``doc/interface.rst``, which the copies
hold because sign-off reads the specification from them, copies and patches
the sources again but synthesizes nothing.

A comment line added to ``rtl/wsched_lanes.sv`` and ``make lp-gds`` copied
the sources again and synthesized the lower-power level again, whose netlist
came out the same, so no layout stage ran::

   stamp: synth.hash changed
   lp: synthesis took 14 s

The edits were taken back afterwards, and the level synthesized once more.

Not checked
-----------

The release 1.1 and 1.3 synthesis, which only the equivalence checks read,
was redone once on the first make after the change, as its stamp took the new
form. ``flow/copy_patch.py`` refuses a patch section for a source that the
copy lacks (``make copy-patch-case`` with
``tests/cases/copy_patch_missing.patch``); it is a guard of the copy step and
not part of CI.
