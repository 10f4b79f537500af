.. ==========================================================================
.. README.rst   Sources of the layout that release 1.7 changes
.. ==========================================================================

=======================
Release 1.6's Sources
=======================

Release 1.7 is release 1.6's layout with a logic change made on its
routed database (Barmouth-PTC Passthrough Compositor, section 15).
``release16.patch`` turns the current RTL and functional constraints back
into release 1.6's. ``make eco`` copies ``rtl/`` and ``constraints/`` to
``build/release16/src``, applies the patch there, builds release 1.6's
layout from the copy in ``build/release16`` and checks that its final DEF
is release 1.6's, byte for byte, before ``flow/mend.tcl`` changes it.

The patch is generated from the repository and must be made again with
every change of ``rtl/`` or ``constraints/func.sdc``, from the root::

    git diff -R d33ccd5 -- rtl constraints/func.sdc > eco/release16.patch

Commit d33ccd5 is release 1.6. The build stops if the patch no longer
applies or the rebuilt layout differs from release 1.6's.
