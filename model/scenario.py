# ============================================================================
# scenario.py
# Stimulus, actions and register reads of one run
# ============================================================================

from dataclasses import dataclass, field

AFTER_LAST              = 0xFFFFF
IDLE_LIMIT              = 0xFFF
PAUSE_UNIT              = 64
RANGE_UNIT              = 256

REP_READY_LOW           = 0x01
REP_READY_HIGH          = 0x02
REP_READY_RANDOM        = 0x03
WAIT_REPORTS            = 0x04
WAIT                    = 0x05
WRITE                   = 0x06
READ                    = 0x07
RESET_DSP               = 0x08
RESET_CFG               = 0x09
WRITE_ACROSS_DSP_RESET  = 0x0A
RESET_AFTER_ACKNOWLEDGE = 0x0B
READ_ACROSS_CFG_RESET   = 0x0C
ACCESS_AFTER_DSP_RESET  = 0x0D
ACCESS_AFTER_CFG_RESET  = 0x0E
FIGURES                 = 0x0F
WAIT_IDLE               = 0x10
READ_RANGE              = 0x11
LATENCY_EXACT           = 0x12
WRITE_BESIDE            = 0x13
WRITE_CUT_BY_DSP_RESET  = 0x14
READ_CUT_BY_DSP_RESET   = 0x15

# Timing of an access cut by a clk_dsp reset: rst_dsp_n is asserted
# 2 x delay + 1 ns after the fourth cfg_clk edge of the request and held
# for length + 1 cfg_clk cycles, or for less than a clk_dsp period with
# length 0. Only delays that assert it before the seventh edge, at which
# reg_ack would rise, are accepted.
CUT_DELAY_LIMIT         = 59
CUT_LENGTH_LIMIT        = 3


@dataclass
class Sample:
    idle: int
    beam: int
    word: int


@dataclass
class Pause:
    units: int


@dataclass
class Action:
    code: int
    before: int
    address: int = 0
    argument: int = 0
    timing: int = 0


@dataclass
class Scenario:
    name: str
    setup: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    actions: list = field(default_factory=list)
    final_reads: list = field(default_factory=list)

    # Beams whose one period starts so near a BEAM_ENABLE write that either
    # value may govern it
    free_beams: set = field(default_factory=set)

    def write_setup(self, address, data):
        self.setup.append((address, data))

    def sample(self, beam, word, idle=0):
        assert 0 <= idle <= IDLE_LIMIT
        self.entries.append(Sample(idle, beam, int(word)))

    def burst(self, periods, idle_first=0, order=None):
        beams = order if order is not None else sorted(periods)
        length = max(len(periods[beam]) for beam in beams)
        first = True
        for n in range(length):
            for beam in beams:
                if n < len(periods[beam]):
                    self.sample(beam, periods[beam][n], idle_first if first else 0)
                    first = False

    def pause(self, cycles):
        units = -(-cycles // PAUSE_UNIT)
        while units > 0:
            chunk = min(units, IDLE_LIMIT)
            self.entries.append(Pause(chunk))
            units -= chunk

    def act(self, code, address=0, argument=0, at_end=False, timing=0):
        before = AFTER_LAST if at_end else len(self.entries)
        self.actions.append(Action(code, before, address, argument, timing))

    def cut_by_dsp_reset(self, code, address, argument, delay, length):
        self.act(code, address, argument, timing=delay << 2 | length)

    def read_at_end(self, *addresses):
        self.final_reads.extend(addresses)
