Receive header translation engine
=================================

``hte`` translates received 802.11 data frames to Ethernet II between the
receive reorder engine and the packet fabric of the WLAN controller's
data-plane SoC. It is built in ASAP7 at 1.2 GHz in two revisions, A0 and B0.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
