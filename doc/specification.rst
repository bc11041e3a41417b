=====================================================
Direct-Electron Camera Readout FPGA: Specification
=====================================================

.. sectnum::
   :depth: 3

.. contents::
   :depth: 2

.. include:: spec/overview.rst
.. include:: spec/sensor_link.rst
.. include:: spec/dose.rst
.. include:: spec/correction.rst
.. include:: spec/labeling.rst
.. include:: spec/estimator.rst
.. include:: spec/merge_sort.rst
.. include:: spec/records.rst
.. include:: spec/counting.rst
.. include:: spec/event.rst
.. include:: spec/host_link.rst
.. include:: spec/mac.rst
.. include:: spec/memory_interface.rst
.. include:: spec/clocks_resets.rst
.. include:: spec/pins.rst
.. include:: spec/floorplan.rst
.. include:: spec/losses.rst
.. include:: spec/field_update.rst
.. include:: spec/protocol_models.rst
.. include:: spec/track_model.rst
