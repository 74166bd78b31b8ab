ECO scripts
===========

This folder holds release 1.4, a metal-only ECO on release 1.3's routed database. It uses the spare cells that
the layout places (specification, Floorplan), keeps the base layers, and is signed off with
``signoff/stereo_rerender_eco.toml``, whose frozen table keeps ``base_layers``.

============================== =====================================================================================
File                           Content
============================== =====================================================================================
``01_rtl_short_row.patch``     the RTL change, applied by ``source.mk`` to a copy of the tree in ``build/eco/src``
``source.mk``                  the patched copy and its design file, with ``late_short`` in place of ``late``
``short_row.tcl``              the ECO stage: spare cells joined into the guard of ``u_view_disparity.late``
``picture.tcl``                the picture of the used spares and the rerouted nets (``doc/eco_spares.png``)
============================== =====================================================================================

``eco.mk`` at the top of the tree runs them, and ``doc/eco.rst`` derives the cone and its fit to the spares.
Release 1.2 was an ECO on release 1.1's layout. Its patches, ECO stage, configuration and make targets are in
commit cbe3fe9, and its runs are recorded in ``runs/`` (runs 26 to 30).
