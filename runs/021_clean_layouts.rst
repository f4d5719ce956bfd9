..
   ----------------------------------------------------------------------
   021_clean_layouts.rst
   Six layouts from a clean checkout, and release 4.0's sign-off
   ----------------------------------------------------------------------

=======================================
Run 021: six layouts from a clean clone
=======================================

A clean clone of commit fed67d0 built the layouts of the six releases
with ``make signoff-layouts`` (syntheses, then the four chains side by
side at eight threads a stage) in 10 minutes 36 s. The clone was then
brought forward to commit c303df5, which changes the make files of the
release 2.1 and 3.0 copies back to release 3.0's commit c9a0346 and adds
release 4.0's sign-off row; ``make signoff-layouts`` made the copies again
and ran no synthesis or layout stage, since no stage input had changed.
``make views`` then built the hand-off views of all six releases in 9
minutes. This is not the whole ``make signoff``: the sign-offs of releases
1.0 to 3.0 and their own checks did not run here.

1 Hashes
========

``make release-hashes`` gave the first 16 hex digits of each release's
files below. Releases 1.0 to 3.0 equal run 018 in every column, and
release 4.0 equals run 019's layout and views.

=======  ================  ================  ================  ================  ================
Release  final.def         final.gds         final.v           SS Liberty        LEF
=======  ================  ================  ================  ================  ================
1.0      bdeedcb1f63a6ea3  9f6c41d99b03ffe6  a0cdbaf2a469a4c4  c29c2f0b4e6512d5  b619f6a084edda69
1.1      fd85b18d4be438cc  033f49ea0de751f9  80b701ee2e28dbe4  aeb14be932ae06b7  b619f6a084edda69
2.0      866a5653eeed492f  ac6e23f7151490ed  58b0ad998909616d  1e81d3ac2994bbbd  b619f6a084edda69
2.1      be7528a4857570d3  25fead8d8a393804  237fb132c6a52c24  a32431880b60880b  b619f6a084edda69
3.0      6fc03f478a6cbc90  055cb2bd27256625  700c7fcd024753aa  2a8e0295d12ab3ed  a24c015993101d1f
4.0      b4d67fbb94c88968  417360466893ef49  d10f7581af6ebf76  6c901579b9a0495d  b619f6a084edda69
=======  ================  ================  ================  ================  ================

Every file that the stage keys of releases 1.0 to 3.0 hash (sources,
patches, constraints, flow scripts and settings, the copies' make files)
is unchanged from commit c9a0346, which ``git diff`` shows: only release
4.0's constraints, patches and settings and ``tools/README.rst`` are new.
Run 018's key files themselves were not on this machine to compare.

2 Release 4.0's sign-off
========================

``make signoff-run-4.0``, the whole sign-off with ``--release``, ran on
the clean clone's layout of release 4.0 at commit c303df5. A first
attempt was stopped after 32 minutes by the machine's memory limit while
a CI run shared the machine; every check that had ended until then had
passed. The second, on the idle machine, took 34 minutes and ended with
``SIGNOFF PASS``: 30 checks passed, the record check among them (19 of
19 figures within 2% of ``runs/signoff.csv``), and antenna, rebuilt,
levels and faults had nothing to judge. Its figures equal run 019's:
+64.2 ps of setup at SS, +7.4 ps of hold at FF, 104.37 mW, 51,821 cells
and 9,157.6 um2 without the spare cells, latency 11 cycles, one beat a
cycle.

The own checks of release 4.0 ran on run 019's build of the same files
and not on this clone.
