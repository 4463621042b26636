# ============================================================================
# block.py
# Timed model of capture, sequencing and reports
# ============================================================================

import heapq
from collections import deque
from dataclasses import dataclass, field, replace

from model import registers as reg
from model import scenario as sc
from model.detector import PERIOD, energy
from model.period import process_period, split_samples

FREE = "free"
CAPTURE = "capture"
BUSY = "busy"

QUEUE_DEPTH = 8

# A period whose last sample is accepted while no region is busy is searched
# from the fourth clk_dsp edge after the edge that accepts that sample
# (Vence-PRD specification, section 6). Only the exact LATENCY read uses it.
START_EDGES = 4

# A period start, a register latch or a read of a changing register must lie
# this many cycles from any moment that the hardware latency could move.
MARGIN = 2000
CFG_PERIOD = 40 / 8.695


class ScenarioError(Exception):
    pass


@dataclass(frozen=True)
class Corner:
    lanes: int
    access: int
    access_point: float
    full_delay: int
    start_delay: int
    search_spacing: int
    select_delay: int
    repetition_cycles: int
    candidate_cycles: int
    random_spacing: int
    extra_slots: int
    idle_overlaps: bool
    reset_sync: int
    pair_lead: int
    reset_point: int

    @property
    def search_cycles(self):
        return 131072 // self.lanes

    @property
    def pass_cycles(self):
        return 2 * PERIOD // self.lanes


# Sample lanes of the block as built (the top's LANES parameter)
LANES = 4

# Hardware latencies that the vectors must not depend on. Every run is played
# at each of these corners, and the outcomes must agree exactly.
NOMINAL = Corner(lanes=LANES, access=60, access_point=0.5, full_delay=8, start_delay=20, search_spacing=0,
                 select_delay=100, repetition_cycles=1100, candidate_cycles=2100, random_spacing=2,
                 extra_slots=0, idle_overlaps=False, reset_sync=3, pair_lead=4, reset_point=4)
FAST = replace(NOMINAL, access=20, access_point=0.1, full_delay=1, start_delay=1, select_delay=10,
               repetition_cycles=1024, candidate_cycles=2048, random_spacing=1, idle_overlaps=True,
               reset_sync=2, pair_lead=0, reset_point=2)
SLOW = replace(NOMINAL, access=300, access_point=0.9, full_delay=64, start_delay=200, search_spacing=100,
               select_delay=500, repetition_cycles=2100, candidate_cycles=2600, random_spacing=4,
               extra_slots=2, reset_sync=4, pair_lead=200, reset_point=20)
MIXED = replace(FAST, access=300, access_point=0.9, select_delay=500, candidate_cycles=2600,
                extra_slots=2, idle_overlaps=False, pair_lead=200)
CORNERS = [replace(corner, lanes=lanes) for lanes in (8, 4) for corner in (NOMINAL, FAST, SLOW, MIXED)]


@dataclass
class Region:
    state: str = FREE
    capturing: bool = False
    words: list = field(default_factory=list)
    released: int = None
    busy_since: list = field(default_factory=list)


@dataclass
class Outcome:
    reports: list
    action_values: dict
    final_values: list
    end_time: int
    searches: list
    measured: dict
    finished: list
    action_times: dict


def normalized_before(scenario, action):
    return sc.AFTER_LAST if action.before >= len(scenario.entries) else action.before


class Block:
    # free_choice "stored" or "discarded" times each write beside the
    # stimulus so that every free beam's period is stored or discarded. With
    # None the write lands at the corner's access point.
    def __init__(self, scenario, corner, revision=reg.REVISION, free_choice=None):
        self.scenario = scenario
        self.corner = corner
        self.revision = revision
        self.free_choice = free_choice
        self.registers = reg.RegisterFile(corner.lanes, revision)
        self.events = []
        self.sequence = 0
        self.now = 0
        self.reports = []
        self.searches = []
        self.writes = []
        self.latches = []
        self.reads = []
        self.changes = {}
        self.settled = 0
        self.finished = []
        self.enable_writes = []
        self.period_starts = []
        self.beside_end = None
        self.clear_state(0, 0)

    # ------------------------------------------------------------------
    # State
    # ------------------------------------------------------------------

    def clear_state(self, time, counting_from):
        self.registers.reset()
        self.root_log = {}
        self.threshold_log = []
        self.regions = [Region() for _ in range(reg.BEAMS)]
        self.last_sample = [counting_from] * reg.BEAMS
        self.full_queue = deque()
        self.correlator_free = time
        self.searching = None
        self.selecting = 0
        self.working = None
        self.held = None
        self.refining = None
        self.queue = deque()
        self.blocked = False
        self.mode = "high"
        self.leave_generation = 0
        self.leave_pending = False
        self.last_leave = None
        self.last_start = None
        self.interval = 0
        self.latency = 0
        self.events = []
        self.cleared_at = time
        self.last_accept = None
        self.period_end = [None] * reg.BEAMS
        self.prompt_starts = set()
        self.discarding = [False] * reg.BEAMS

    def schedule(self, time, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, kind, payload))

    def change(self, name, time):
        self.changes.setdefault(name, []).append(time)

    def idle(self):
        return (all(region.state != BUSY for region in self.regions) and not self.full_queue
                and self.searching is None and self.selecting == 0 and self.working is None
                and self.held is None and self.refining is None and not self.queue)

    # Reports held beyond the queue's eight entries stay in the refinement,
    # so they never show in the queue level.
    def status(self):
        busy = sum(1 << beam for beam, region in enumerate(self.regions) if region.state == BUSY)
        search = (self.searching is not None or self.selecting > 0 or self.held is not None
                  or self.working is not None)
        refine = self.refining is not None
        level = min(len(self.queue), QUEUE_DEPTH)
        return level << 10 | refine << 9 | search << 8 | busy

    # ------------------------------------------------------------------
    # Register history
    # ------------------------------------------------------------------

    def write_register(self, time, address, data, window):
        address &= 0xFFC
        old_enable = self.registers.beam_enable
        self.registers.write(address, data)
        if address == reg.BEAM_ENABLE and self.revision >= 2:
            self.enable_writes.append((window, old_enable, self.registers.beam_enable))
        if address == reg.THRESHOLD:
            self.threshold_log.append((time, self.registers.threshold))
        if reg.ROOT <= address < reg.ROOT + 4 * reg.ROOT_ENTRIES:
            entry = (address - reg.ROOT) >> 2
            self.root_log.setdefault(entry, []).append((time, self.registers.roots[entry]))
        self.writes.append((window, address))

    def threshold_at(self, time):
        value = reg.THRESHOLD_RESET
        for moment, data in self.threshold_log:
            if moment <= time:
                value = data
        return value

    def root_at(self, entry, time):
        value = reg.default_step(entry)
        for moment, data in self.root_log.get(entry, []):
            if moment <= time:
                value = data
        return value

    def read_register(self, address, window, time, exact=True):
        self.advance(time)
        word = address & 0xFFC
        try:
            if word == reg.STATUS:
                value = self.status()
            elif word in (reg.INTERVAL, reg.LATENCY):
                value = self.interval if word == reg.INTERVAL else self.latency
                if exact and value:
                    raise reg.UnknownValue("INTERVAL and LATENCY depend on the exact latency")
            else:
                value = self.registers.read(address)
        except reg.UnknownValue as error:
            raise ScenarioError(f"{self.scenario.name}: read of 0x{address:03x} at {time}: {error}")
        self.reads.append((window, word, self.settled))
        return value

    # ------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------

    def accept(self, time, beam, word):
        self.advance(time)
        gap = time - self.last_sample[beam]
        self.last_sample[beam] = time
        self.last_accept = time
        idle_gap = self.registers.idle_gap
        if idle_gap / 2 <= gap <= 2 * idle_gap:
            raise ScenarioError(f"{self.scenario.name}: beam {beam} gap {gap} at {time} is near IDLE_GAP {idle_gap}")
        region = self.regions[beam]
        new_period = min(gap, 65535) > idle_gap

        # Beam enable, read once at the period start
        # A discarded period leaves the region, ENERGY and DROPS as they
        # were, also a partial period in CAPTURE.
        if new_period:
            self.period_starts.append((time, beam))
            self.discarding[beam] = not self.registers.enabled(beam)
        if self.discarding[beam]:
            return

        if new_period:
            if region.state == BUSY:
                region.busy_since.append(time)
                region.capturing = False
                self.registers.drop_period(beam)
                self.registers.drop_sample(beam)
                self.change(f"drops{beam}", time)
                return
            if region.state == CAPTURE:
                self.registers.drop_period(beam)
                self.change(f"drops{beam}", time)
            elif region.released is not None and time - region.released < MARGIN:
                raise ScenarioError(f"{self.scenario.name}: beam {beam} period at {time} is "
                                    f"{time - region.released} cycles after its region was freed")
            region.state = CAPTURE
            region.capturing = True
            region.words = []
        if not region.capturing:
            self.registers.drop_sample(beam)
            self.change(f"drops{beam}", time)
            return
        region.words.append(word)
        if len(region.words) == PERIOD:
            region.state = BUSY
            region.capturing = False
            self.period_end[beam] = time
            self.change("status", time)
            self.registers.energy[beam] = energy(*split_samples(region.words))
            self.change(f"energy{beam}", time)
            self.schedule(time + self.corner.full_delay, "full", beam)

    # ------------------------------------------------------------------
    # Sequencer, detector and select
    # ------------------------------------------------------------------

    def try_start(self, time):
        if not self.full_queue or self.searching is not None or self.held is not None or self.working is not None:
            return
        if time < self.correlator_free:
            self.schedule(self.correlator_free, "try_start")
            return
        beam, full_time = self.full_queue.popleft()
        start = max(time, full_time + self.corner.start_delay)
        if start > time:
            self.full_queue.appendleft((beam, full_time))
            self.schedule(start, "try_start")
            return
        if start == full_time + self.corner.start_delay:
            self.prompt_starts.add(start)
        end = start + self.corner.search_cycles
        self.searching = (beam, start)
        if self.last_start is not None:
            self.interval = start - self.last_start
            self.change("interval", start)
        self.last_start = start
        self.correlator_free = end + self.corner.search_spacing
        self.latches.append(((start - 16, start + 16), reg.THRESHOLD))
        for pair in range(32):
            read = start + pair * self.corner.pass_cycles
            for entry in (2 * pair, 2 * pair + 1):
                self.latches.append(((read - self.corner.pass_cycles, read + 16), reg.root_address(entry)))
        self.schedule(end, "search_end", (beam, start))

    def search_end(self, time, beam, start):
        threshold = self.threshold_at(start)
        steps = []
        for entry in range(reg.ROOT_ENTRIES):
            read = start + (entry // 2) * self.corner.pass_cycles - self.corner.pair_lead
            steps.append(self.root_at(entry, read))
        result = cached_period(beam, tuple(self.regions[beam].words), tuple(steps), threshold)
        self.searching = None
        self.selecting += 1
        self.searches.append((beam, start, result))
        self.schedule(time + self.corner.select_delay, "results", (beam, result, start))
        self.try_start(time)

    def results(self, time, beam, result, start):
        self.selecting -= 1
        self.registers.searches += 1
        self.change("counts", time)
        if self.held is None:
            self.held = (beam, result, start)
            self.try_refine(time)
        else:
            self.working = (beam, result, start)
        self.try_start(time)

    # ------------------------------------------------------------------
    # Refinement and report queue
    # ------------------------------------------------------------------

    def try_refine(self, time):
        if self.refining is not None or self.held is None:
            return
        beam, result, start = self.held
        self.held = None
        if self.working is not None:
            self.held = self.working
            self.working = None
        if result.reports:
            self.refining = {"beam": beam, "reports": list(result.reports), "sent": 0, "start": start}
            self.schedule(time + self.corner.repetition_cycles + self.corner.candidate_cycles, "report_ready")
        else:
            self.release(time, beam)
            self.try_refine(time)
        self.try_start(time)

    def report_ready(self, time):
        job = self.refining
        if len(self.queue) >= QUEUE_DEPTH + self.corner.extra_slots:
            self.blocked = True
            return
        self.blocked = False
        last = job["sent"] + 1 == len(job["reports"])
        self.queue.append((job["reports"][job["sent"]], job["beam"], job["start"], last))
        job["sent"] += 1
        self.schedule_leave(time)
        if job["sent"] == len(job["reports"]):
            self.refining = None
            self.release(time, job["beam"])
            self.try_refine(time)
        else:
            self.schedule(time + self.corner.candidate_cycles, "report_ready")

    def schedule_leave(self, time):
        if self.leave_pending or not self.queue or self.mode == "low":
            return
        spacing = 1 if self.mode == "high" else self.corner.random_spacing
        moment = time + 1 if self.last_leave is None else max(time + 1, self.last_leave + spacing)
        self.leave_pending = True
        self.schedule(moment, "leave", self.leave_generation)

    def leave(self, time, generation):
        if generation != self.leave_generation:
            return
        self.leave_pending = False
        word, beam, start, last = self.queue.popleft()
        self.reports.append(word)
        self.registers.reports += 1
        self.change("counts", time)
        self.last_leave = time
        if last:
            self.finished.append((beam, start, time))
            if time - start > self.latency:
                self.latency = time - start
                self.change("latency", time)
        if self.blocked:
            self.schedule(time + 1, "report_ready")
            self.blocked = False
        self.schedule_leave(time)

    def set_mode(self, time, mode):
        self.advance(time)
        self.mode = mode
        self.leave_generation += 1
        self.leave_pending = False
        self.schedule_leave(time)

    def release(self, time, beam):
        region = self.regions[beam]
        for moment in region.busy_since:
            if time - moment < MARGIN:
                raise ScenarioError(f"{self.scenario.name}: beam {beam} period at {moment} is "
                                    f"{time - moment} cycles before its region was freed")
        region.busy_since = []
        region.state = FREE
        region.released = time

    # ------------------------------------------------------------------
    # Event loop
    # ------------------------------------------------------------------

    def step(self):
        time, _, kind, payload = heapq.heappop(self.events)
        self.now = max(self.now, time)
        if kind == "write":
            self.write_register(time, *payload)
            return
        self.change("status", time)
        if kind == "full":
            self.full_queue.append((payload, time))
            self.try_start(time)
        elif kind == "try_start":
            self.try_start(time)
        elif kind == "search_end":
            self.search_end(time, *payload)
        elif kind == "results":
            self.results(time, *payload)
        elif kind == "report_ready":
            self.report_ready(time)
        elif kind == "leave":
            self.leave(time, payload)

    def advance(self, time):
        while self.events and self.events[0][0] <= time:
            self.step()
        self.now = max(self.now, time)

    def run_until_idle(self, time):
        self.advance(time)
        while not self.idle():
            if not self.events:
                raise ScenarioError(f"{self.scenario.name}: block never becomes idle (reports held)")
            self.step()
        self.settled = max(time, self.now)
        return self.settled

    def run_until_reports(self, time, count):
        self.advance(time)
        while len(self.reports) < count:
            if not self.events:
                raise ScenarioError(f"{self.scenario.name}: only {len(self.reports)} of {count} reports leave")
            self.step()
        return max(time, self.now)

    def reset_dsp(self, time, release):
        self.advance(time)
        recent = [region.released for region in self.regions if region.released is not None]
        if self.last_leave is not None:
            recent.append(self.last_leave)
        if not self.idle() or any(time - moment < MARGIN for moment in recent):
            raise ScenarioError(f"{self.scenario.name}: dsp reset at {time} meets work in progress")
        self.clear_state(release, release + self.corner.reset_sync)
        self.now = release

    # ------------------------------------------------------------------
    # Scenario
    # ------------------------------------------------------------------

    def run(self):
        corner = self.corner
        base = 0
        chain = 0
        ready = 0
        action_values = {}
        action_times = {}
        pending = {}
        for index, action in enumerate(self.scenario.actions):
            pending.setdefault(normalized_before(self.scenario, action), []).append((index, action))

        # setup writes
        for address, data in self.scenario.setup:
            moment = chain + int(corner.access * corner.access_point)
            self.advance(moment)
            self.write_register(moment, address, data, (chain, chain + corner.access))
            chain += corner.access

        positions = list(range(len(self.scenario.entries))) + [sc.AFTER_LAST]
        for position in positions:
            for index, action in pending.get(position, []):
                action_times[index] = chain + 1
                chain, base, ready, value = self.perform(action, chain, base, ready)
                if value is not None:
                    action_values[index] = value
            if position == sc.AFTER_LAST:
                break
            entry = self.scenario.entries[position]
            if isinstance(entry, sc.Pause):
                if corner.idle_overlaps:
                    chain = max(base + entry.units * sc.PAUSE_UNIT, chain)
                    base = chain
                else:
                    chain += entry.units * sc.PAUSE_UNIT
                continue
            if corner.idle_overlaps:
                moment = max(base + entry.idle + 1, chain + 1)
            else:
                moment = max(base, chain) + entry.idle + 1
            moment = max(moment, ready)
            self.accept(moment, entry.beam, entry.word)
            base = moment
            chain = moment

        if self.beside_end is not None:
            chain = max(chain, self.beside_end)
        end = self.run_until_idle(chain)
        final_values = [(address, self.read_register(address, (end, end + corner.access), end))
                        for address in self.scenario.final_reads]
        self.check_margins()
        return Outcome(list(self.reports), action_values, final_values, end + corner.access * len(final_values),
                       [(beam, start, result) for beam, start, result in self.searches], {}, list(self.finished),
                       action_times)

    def perform(self, action, chain, base, ready):
        corner = self.corner
        code = action.code
        start = chain + 1
        access = corner.access
        point = start + int(access * corner.access_point)
        window = (start, start + access)
        value = None
        if code not in (sc.REP_READY_LOW, sc.REP_READY_HIGH, sc.REP_READY_RANDOM, sc.WAIT) \
                and self.beside_end is not None and start <= self.beside_end + MARGIN:
            raise ScenarioError(f"{self.scenario.name}: action 0x{code:02x} at {start} meets the write "
                                f"beside the stimulus that ends at {self.beside_end}")
        if action.timing and code not in (sc.WRITE_CUT_BY_DSP_RESET, sc.READ_CUT_BY_DSP_RESET):
            raise ScenarioError(f"{self.scenario.name}: action 0x{code:02x} takes no timing")
        if code in (sc.REP_READY_LOW, sc.REP_READY_HIGH, sc.REP_READY_RANDOM):
            mode = {sc.REP_READY_LOW: "low", sc.REP_READY_HIGH: "high", sc.REP_READY_RANDOM: "random"}[code]
            self.set_mode(start, mode)
            end = start + 2
        elif code == sc.WAIT_REPORTS:
            end = self.run_until_reports(start, action.argument) + 2
        elif code == sc.WAIT:
            end = start + action.argument
        elif code == sc.WRITE:
            self.advance(point)
            self.write_register(point, action.address, action.argument, window)
            end = start + access
        elif code == sc.WRITE_BESIDE:
            moment = self.beside_moment(action, start, point)
            self.schedule(moment, "write", (action.address, action.argument, window))
            self.beside_end = start + access
            end = start + 2
        elif code == sc.READ:
            value = self.read_register(action.address, window, point)
            end = start + access
        elif code == sc.READ_RANGE:
            value = self.read_register(action.address, window, point, exact=False)
            end = start + access
        elif code == sc.RESET_DSP:
            release = start + action.argument
            self.reset_dsp(start, release)
            end = release
            base = release
            ready = release + corner.reset_sync
        elif code == sc.RESET_CFG:
            end = start + int(action.argument * CFG_PERIOD) + 8
        elif code == sc.WRITE_ACROSS_DSP_RESET:
            reset = start + corner.reset_point
            release = reset + 20
            self.reset_dsp(reset, release)
            moment = release + corner.reset_sync + int(access * corner.access_point)
            self.advance(moment)
            self.write_register(moment, action.address, action.argument, (start, release + access))
            end = release + access
            base = release
            ready = release + corner.reset_sync
        elif code == sc.RESET_AFTER_ACKNOWLEDGE:
            self.advance(point)
            self.write_register(point, action.address, action.argument, window)
            reset = start + access + corner.reset_point
            release = reset + 20
            self.reset_dsp(reset, release)
            end = release + int(4 * CFG_PERIOD) + 8
            base = release
            ready = release + corner.reset_sync
        elif code == sc.READ_ACROSS_CFG_RESET:
            end = start + 2 * access + int(8 * CFG_PERIOD) + 20
            value = self.read_register(action.address, (start, end), end - access // 2)
        elif code in (sc.WRITE_CUT_BY_DSP_RESET, sc.READ_CUT_BY_DSP_RESET):
            return self.cut_by_dsp_reset(action, start)
        elif code == sc.ACCESS_AFTER_DSP_RESET:
            release = start + 20
            self.reset_dsp(start, release)
            end = release + corner.reset_sync + access
            value = self.read_register(action.address, (release, end), end - access // 2)
            base = release
            ready = release + corner.reset_sync
        elif code == sc.ACCESS_AFTER_CFG_RESET:
            end = start + 10 + access
            value = self.read_register(action.address, (start, end), end - access // 2)
        elif code == sc.LATENCY_EXACT:
            self.check_exact_latency()
            self.read_register(reg.LATENCY, window, point, exact=False)
            end = start + access
        elif code == sc.FIGURES:
            end = start + 3 * access
        elif code == sc.WAIT_IDLE:
            end = self.run_until_idle(start + 128) + access
        else:
            raise ScenarioError(f"{self.scenario.name}: unknown action code 0x{code:02x}")
        return end, base, ready, value

    # The reset falls after the clk_dsp side has performed the access and
    # before reg_ack, so a write is performed again after it and a read
    # returns the value after it. A read first writes the inverse of that
    # value, so that a read served before the reset would show.
    def cut_by_dsp_reset(self, action, start):
        corner = self.corner
        access = corner.access
        name = self.scenario.name
        address = action.address
        delay, length = action.timing >> 2, action.timing & 3
        if delay > sc.CUT_DELAY_LIMIT:
            raise ScenarioError(f"{name}: access cut by a dsp reset with timing 0x{action.timing:x}, which "
                                f"does not assert the reset between the fourth and the seventh edge")

        request = start
        if action.code == sc.READ_CUT_BY_DSP_RESET:
            try:
                expected = reg.RegisterFile(corner.lanes, self.revision).read(address)
            except reg.UnknownValue as error:
                raise ScenarioError(f"{name}: read of 0x{address:03x} cut by a dsp reset: {error}")
            point = start + int(access * corner.access_point)
            self.advance(point)
            self.write_register(point, address, ~expected & 0xFFFF_FFFF, (start, start + access))
            if self.registers.read(address) == expected:
                raise ScenarioError(f"{name}: read of 0x{address:03x} cut by a dsp reset cannot tell "
                                    f"the value before the reset from the one after it")
            request += access
        else:
            point = request + int(2 * CFG_PERIOD)
            self.advance(point)
            self.write_register(point, address, action.argument, (request, request + access))

        # reset and the access served again after it
        reset = request + int(4.5 * CFG_PERIOD + (2 * delay + 1) / 8.695)
        pulse = int((length + 1) * CFG_PERIOD) if length else 1
        release = reset + pulse
        self.reset_dsp(reset, release)
        moment = release + corner.reset_sync + int(access * corner.access_point)
        end = release + corner.reset_sync + access
        value = None
        if action.code == sc.WRITE_CUT_BY_DSP_RESET:
            self.advance(moment)
            self.write_register(moment, address, action.argument, (request, end))
            if self.registers.read(address) != action.argument:
                raise ScenarioError(f"{name}: write of 0x{action.argument:08x} to 0x{address:03x} cut by "
                                    f"a dsp reset does not read back as written")
            end += 3 * access
        else:
            value = self.read_register(address, (request, end), moment)
            end += access
        return end, release, release + corner.reset_sync, value

    # The samples go on while this write crosses, so the order of the write
    # and the period starts of the free beams is left to the corner, or set
    # by free_choice to the one that stores or discards all of them.
    def beside_moment(self, action, start, point):
        if action.address & 0xFFC != reg.BEAM_ENABLE or self.revision < 2:
            raise ScenarioError(f"{self.scenario.name}: only BEAM_ENABLE is written beside the stimulus")
        if self.free_choice is None:
            return point
        free = sum(1 << beam for beam in self.scenario.free_beams)
        changed = (self.registers.beam_enable ^ action.argument) & free
        setting = action.argument & changed
        if setting not in (0, changed):
            raise ScenarioError(f"{self.scenario.name}: a write beside the stimulus both sets and clears "
                                f"free beams")
        new_first = (setting == changed) == (self.free_choice == "stored")
        return start if new_first else start + self.corner.access

    # The testbench expects LATENCY from the edges of the last sample and the
    # last report that it transferred, so those must belong to one search
    # that started without waiting, the only one since the last reset. A
    # region is busy until its refinement ends, so with one search since the
    # reset and the block idle, no other region was busy when that period was
    # stored.
    def check_exact_latency(self):
        name = self.scenario.name
        searches = [search for search in self.finished if search[1] >= self.cleared_at]
        if len(searches) != 1 or searches[0] != self.finished[-1] or not self.idle():
            raise ScenarioError(f"{name}: exact LATENCY read without exactly one finished search since the reset")
        beam, start, _ = searches[0]
        if start not in self.prompt_starts:
            raise ScenarioError(f"{name}: exact LATENCY read of a search that waited to start")
        if self.last_accept is None or self.last_accept != self.period_end[beam]:
            raise ScenarioError(f"{name}: exact LATENCY read after a sample other than beam {beam}'s last")

    def check_margins(self):
        name = self.scenario.name

        # BEAM_ENABLE against the period starts of the beams whose bit it changes
        # A free beam has one period start inside such a write, where either
        # value may apply. Every other start keeps the margin.
        races = {beam: [] for beam in self.scenario.free_beams}
        for (write_start, write_end), old, new in self.enable_writes:
            for time, beam in self.period_starts:
                if not (old ^ new) >> beam & 1:
                    continue
                if beam in races and write_start < time < write_end:
                    races[beam].append(time)
                elif write_start - MARGIN < time < write_end + MARGIN:
                    raise ScenarioError(f"{name}: BEAM_ENABLE write at {write_start} changes beam {beam}, "
                                        f"whose period starts at {time}")
        for beam, times in races.items():
            if len(times) != 1:
                raise ScenarioError(f"{name}: free beam {beam} starts {len(times)} periods inside writes "
                                    f"of its bit, not one")

        for (write_start, write_end), address in self.writes:
            for (latch_start, latch_end), latched in self.latches:
                if latched == address and write_start - MARGIN < latch_end and latch_start < write_end + MARGIN:
                    raise ScenarioError(f"{name}: write of 0x{address:03x} at {write_start} meets its latch "
                                        f"at {latch_start}..{latch_end}")
        dynamic = {reg.COUNTS: "counts", reg.STATUS: "status", reg.INTERVAL: "interval", reg.LATENCY: "latency"}
        for beam in range(reg.BEAMS):
            dynamic[reg.energy_address(beam)] = f"energy{beam}"
            dynamic[reg.drops_address(beam)] = f"drops{beam}"
        for (read_start, read_end), address, settled in self.reads:
            key = dynamic.get(address)
            for moment in self.changes.get(key, []):
                if max(read_start - MARGIN, settled) < moment < read_end + MARGIN:
                    raise ScenarioError(f"{name}: read of 0x{address:03x} at {read_start} is {moment - read_start} "
                                        f"cycles from a change of its value")


_period_cache = {}


def cached_period(beam, words, steps, threshold):
    key = (beam, words, steps, threshold)
    if key not in _period_cache:
        _period_cache[key] = process_period(beam, list(words), list(steps), threshold)
    return _period_cache[key]


def play(scenario, corners=CORNERS, revision=reg.REVISION):
    outcomes = [(corner, Block(scenario, corner, revision).run()) for corner in corners]
    reference_corner, reference = outcomes[0]
    for corner, outcome in outcomes[1:]:
        same = (fixed_reports(outcome.reports, scenario) == fixed_reports(reference.reports, scenario)
                and masked(outcome.action_values, scenario) == masked(reference.action_values, scenario)
                and fixed_values(outcome.final_values, scenario) == fixed_values(reference.final_values, scenario))
        if not same:
            raise ScenarioError(f"{scenario.name}: outcome at {corner} differs from {reference_corner}")

    # Range reads
    for index, action in enumerate(scenario.actions):
        if action.code != sc.READ_RANGE:
            continue
        for lanes in {corner.lanes for corner, _ in outcomes}:
            group = [outcome for corner, outcome in outcomes if corner.lanes == lanes]
            values = [outcome.action_values[index] for outcome in group]
            bounds = value_range(scenario, values)
            for outcome in group:
                outcome.measured[index] = outcome.action_values[index]
                outcome.action_values[index] = bounds
    return outcomes


# The bounds of a range read cover the value at every corner and MARGIN
# cycles beyond, in units of RANGE_UNIT.
def value_range(scenario, values):
    low = max(min(values) - MARGIN, 0) // sc.RANGE_UNIT
    high = -(-(max(values) + MARGIN) // sc.RANGE_UNIT)
    if high > 0xFFFF:
        raise ScenarioError(f"{scenario.name}: range read of up to {max(values)} exceeds 24 bits")
    return low << 16 | high


def masked(values, scenario):
    return {index: value for index, value in values.items()
            if scenario.actions[index].address & 0xFFC not in free_addresses(scenario)
            and scenario.actions[index].code != sc.READ_RANGE}


# ----------------------------------------------------------------------------
# Free beams
# ----------------------------------------------------------------------------

def report_beam(word):
    return word >> 61


# Addresses whose value differs between corners: LANES, and the ENERGY and
# COUNTS that a free beam's period moves
def free_addresses(scenario):
    addresses = {reg.LANES}
    if scenario.free_beams:
        addresses.add(reg.COUNTS)
        addresses.update(reg.energy_address(beam) for beam in scenario.free_beams)
    return addresses


def fixed_reports(reports, scenario):
    return [word for word in reports if report_beam(word) not in scenario.free_beams]


def fixed_values(values, scenario):
    return [item for item in values if item[0] & 0xFFC not in free_addresses(scenario)]


# The testbench takes the reports of the stored outcome and lets each free
# beam's reports be missing as a whole, with that beam's ENERGY then as in the
# discarded outcome. Every corner must give one such mix, and the two outcomes
# must differ in each free beam's ENERGY so that a mixed period shows.
def play_free(scenario, corner, outcomes, revision):
    name = scenario.name
    stored = Block(scenario, corner, revision, "stored").run()
    discarded = Block(scenario, corner, revision, "discarded").run()
    if any(action.address & 0xFFC == reg.COUNTS for action in scenario.actions) \
            or reg.COUNTS in scenario.final_reads:
        raise ScenarioError(f"{name}: COUNTS is read in a run with free beams")
    for beam in scenario.free_beams:
        address = reg.energy_address(beam)
        if sum(search[0] == beam for search in stored.searches) > 1:
            raise ScenarioError(f"{name}: free beam {beam} is searched more than once")
        if address not in scenario.final_reads:
            raise ScenarioError(f"{name}: free beam {beam} has no final ENERGY read")
        if dict(stored.final_values)[address] == dict(discarded.final_values)[address]:
            raise ScenarioError(f"{name}: free beam {beam} has the same ENERGY in both outcomes")
        if any(report_beam(word) == beam for word in discarded.reports):
            raise ScenarioError(f"{name}: free beam {beam} reports in the discarded outcome")
    if fixed_values(stored.final_values, scenario) != fixed_values(discarded.final_values, scenario):
        raise ScenarioError(f"{name}: the outcomes differ outside the free beams")
    for other_corner, outcome in outcomes:
        values = dict(outcome.final_values)
        missing = set()
        for beam in scenario.free_beams:
            address = reg.energy_address(beam)
            if values[address] == dict(discarded.final_values)[address]:
                missing.add(beam)
            elif values[address] != dict(stored.final_values)[address]:
                raise ScenarioError(f"{name}: beam {beam} ENERGY at {other_corner} is in neither outcome")
        if outcome.reports != [word for word in stored.reports if report_beam(word) not in missing]:
            raise ScenarioError(f"{name}: reports at {other_corner} are no mix of whole periods")
    return stored, discarded
