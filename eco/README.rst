ECO scripts
===========

This folder holds the scripts of a metal-only ECO on the routed database of the current release. Such an ECO
uses the spare cells that the layout places (specification, Floorplan), keeps the base layers, and is signed off
with the sign-off configuration's frozen table keeping ``base_layers``.

Release 1.2 was an ECO on release 1.1's layout. Its patches, ECO stage, configuration and make targets are in
commit cbe3fe9, and its runs are recorded in ``runs/`` (runs 26 to 30).
