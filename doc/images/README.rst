======================
Pictures of the layout
======================

The pictures in this folder are generated from the layout and are never
edited by hand. Table 1 gives the make target that draws each of them.

.. table:: Table 1. Generated pictures

   ============================== ======================== ======================================
   Picture                        Make target              Drawn from
   ============================== ======================== ======================================
   ``corr_top_routed.png``        ``readme-picture``       the top's routed DEF
   ``corr_sector_routed.png``     ``readme-picture``       the sector's routed DEF
   ``corr_top_congestion.png``    ``congestion-pictures``  the top's saved global route
   ``corr_sector_congestion.png`` ``congestion-pictures``  the sector's saved global route
   ============================== ======================== ======================================

The pictures show the layout of release 1.1 (run r35). ``congestion-pictures``
copies them from the reports of ``corr_top-groute-picture`` and
``corr_sector-groute-picture``, which draw a map only when its overflow
agrees layer by layer with the final congestion report of the stage's log.
