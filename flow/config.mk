# ============================================================================
# config.mk
# Make settings shared by every flow stage
# ============================================================================

DESIGN       := vence_prd
BUILD        := build/flow
DESIGN_JSON  ?= design.json
THREADS      := 8

# The database that sign-off and the hand-off read, written by the scan pin
# stage after the ECO rounds
FINAL_ODB    ?= $(BUILD)/8_pins.odb
