# ============================================================================
# registers.py
# Register map, reset values and accesses
# ============================================================================

BEAMS           = 8
ROOT_ENTRIES    = 64

ID              = 0x000
STATUS          = 0x008
THRESHOLD       = 0x00C
IDLE_GAP        = 0x010
LANES           = 0x014
BEAM_ENABLE     = 0x018
ENERGY          = 0x020
DROPS           = 0x040
INTERVAL        = 0x070
LATENCY         = 0x074
COUNTS          = 0x078
ROOT            = 0x400

THRESHOLD_RESET = 0x1000
IDLE_GAP_RESET  = 0x0100
ENABLE_RESET    = 0xFF

# Revision 1 is release 1.1. Revision 2 adds BEAM_ENABLE.
REVISIONS       = (1, 2)
REVISION        = 2   # the default: the function of releases 1.2 and 1.3
IDENTIFIERS     = {1: 0x5052_4401, 2: 0x5052_4402}


def energy_address(beam):
    return ENERGY + 4 * beam


def drops_address(beam):
    return DROPS + 4 * beam


def root_address(entry):
    return ROOT + 4 * entry


def default_step(entry):
    return 64 * (entry + 1)


class UnknownValue(Exception):
    pass


class RegisterFile:
    def __init__(self, lanes, revision=REVISION):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.lanes = lanes
        self.revision = revision
        self.reset()

    def reset(self):
        self.threshold = THRESHOLD_RESET
        self.idle_gap = IDLE_GAP_RESET
        self.beam_enable = ENABLE_RESET
        self.roots = [default_step(entry) for entry in range(ROOT_ENTRIES)]
        self.energy = [0] * BEAMS
        self.periods_dropped = [0] * BEAMS
        self.samples_dropped = [0] * BEAMS
        self.searches = 0
        self.reports = 0

    def enabled(self, beam):
        return self.revision < 2 or bool(self.beam_enable >> beam & 1)

    def drop_period(self, beam):
        self.periods_dropped[beam] = min(self.periods_dropped[beam] + 1, 0xFFFF)

    def drop_sample(self, beam):
        self.samples_dropped[beam] = min(self.samples_dropped[beam] + 1, 0xFFFF)

    def write(self, address, data):
        address &= 0xFFC
        if address == THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == IDLE_GAP:
            self.idle_gap = data & 0xFFFF
        elif address == BEAM_ENABLE and self.revision >= 2:
            self.beam_enable = data & 0xFF
        elif ROOT <= address < ROOT + 4 * ROOT_ENTRIES:
            self.roots[(address - ROOT) >> 2] = data & 0xFFFF

    # STATUS, INTERVAL and LATENCY follow the timing of the block.
    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return IDENTIFIERS[self.revision]
        if address in (STATUS, INTERVAL, LATENCY):
            raise UnknownValue("STATUS, INTERVAL and LATENCY are kept by the block")
        if address == THRESHOLD:
            return self.threshold
        if address == IDLE_GAP:
            return self.idle_gap
        if address == LANES:
            return self.lanes
        if address == BEAM_ENABLE and self.revision >= 2:
            return self.beam_enable
        if ENERGY <= address < ENERGY + 4 * BEAMS:
            return self.energy[(address - ENERGY) >> 2]
        if DROPS <= address < DROPS + 4 * BEAMS:
            beam = (address - DROPS) >> 2
            return self.samples_dropped[beam] << 16 | self.periods_dropped[beam]
        if address == COUNTS:
            return (self.reports & 0xFFFF) << 16 | (self.searches & 0xFFFF)
        if ROOT <= address < ROOT + 4 * ROOT_ENTRIES:
            return self.roots[(address - ROOT) >> 2]
        return 0
