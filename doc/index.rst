Pecos-DIR directory slice
=========================

``dir_slice`` is the region-coherence directory slice of the home agent in each tile of the 64-tile server processor. It is built on ASAP7 at 800 MHz with twelve ``fakeregfile_128x64`` macros, and one layout serves all 64 tiles.

The interface specification is the contract between the RTL, the testbench and the flow. The plan gives the design with its floorplan and clocking, and the other pages cover the design review, the tile integration, the rebank and the model check of the protocol. Run records are kept in ``runs/`` at the top of the repository.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   handoff
   rebank
   model_check
