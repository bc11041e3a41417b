// =============================================================================
// frame.cpp : blank sensor rows
// =============================================================================
#include "frame.hpp"

namespace readout {

SensorRow blank_row(uint16_t number, uint16_t value) {
    SensorRow row;
    row.number = number;
    row.pixels.assign(SENSOR_COLUMNS, value);
    return row;
}

}  // namespace readout
