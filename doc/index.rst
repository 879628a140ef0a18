==============
 Walhalla-ARB
==============

---------------------------------------------------------------------
A/B line arbiter with a four-lane receive PHY, ASAP7 at 1.0625 GHz
---------------------------------------------------------------------

Walhalla-ARB receives two market-data feed ports, each carried on lines A and
B, and delivers one ordered stream of 256-bit records per port to the trigger
engine.

.. contents:: Contents
   :depth: 2

.. include:: plan.rst

.. include:: interface.rst

.. include:: arbitration.rst

.. include:: integration.rst

.. include:: design_review.rst
