Earlier ECOs
============

The scripts, patches and configurations of the two ECOs of the 140 MHz grade, kept
for reference. The release 1.5 layout is a new implementation from synthesis on and
needs neither of them, so they are outside main's build and CI: no make rule, CI
step or sign-off configuration of main reads this folder.

Each subfolder holds the files at the paths that they had at the commit where they
run, copied unchanged from that commit. They run only there, in a checkout of that
commit, as the README's section Releases describes:

==================  ==========  ===========================================================
Folder              Runs at     Content
==================  ==========  ===========================================================
release_1p2/        8efb829     POLARITY register as a functional ECO on the 1.1 layout:
                                RTL and bench patches, the ECO stage (flow/polarity.tcl),
                                its make rules, settings, design file and configuration
release_1p4/        71e9f3a     bus error reporting and reset defaults as a metal-only ECO
                                on the 1.3 layout: RTL, model and bench patches, the 1.3
                                base digests and their check, the ECO stage and its wiring
                                scripts, the mask list, their bad inputs and configuration
==================  ==========  ===========================================================

The patches are folded into rtl/, model/ and tb/ on main (README, section Releases),
so they no longer apply to main's sources.
