# ----------------------------------------------------------------------------
# dcr_store.py : Coefficient store and correction loop scheduling
# ----------------------------------------------------------------------------

import math

from dcr_fit import MIN_ENTRIES, run_fit

PROFILES = 8
SET_WORDS = 14
SENT_WORDS = 8

# Fit durations in cycles.  The budget is the specification's bound, and the
# fast set is the quickest estimator that the port widths allow, so a case
# whose outcome is the same under both does not depend on the RTL's speed.
TIMING_BUDGET = {"close_latency": 252, "entry_cycles": 2.0, "solve_cycles": 1100,
                 "writeout_cycles": 208, "writer_cycles": 40}
TIMING_MIDDLE = {"close_latency": 120, "entry_cycles": 1.0, "solve_cycles": 600,
                 "writeout_cycles": 60, "writer_cycles": 20}
TIMING_FAST = {"close_latency": 16, "entry_cycles": 0.5, "solve_cycles": 200,
               "writeout_cycles": 30, "writer_cycles": 9}


# ============================================================================
# Store
# ============================================================================

class CoefStore:
    def __init__(self):
        self.banks = [[[None] * SET_WORDS, [None] * SET_WORDS] for _ in range(PROFILES)]
        self.active = [0] * PROFILES
        self.valid = [False] * PROFILES
        self.snapshots = [[0] * SET_WORDS, [0] * SET_WORDS]
        self.sends = []

    def write(self, profile, word, data, time):
        bank = 1 - self.active[profile]
        self.banks[profile][bank][word] = data & 0xFFFFFFFF
        if word == SET_WORDS - 1:
            self.commit(profile, time)

    def write_set(self, profile, words, time):
        for word, data in enumerate(words):
            self.write(profile, word, data, time)

    def commit(self, profile, time):
        bank = 1 - self.active[profile]
        if any(w is None for w in self.banks[profile][bank]):
            raise ValueError(f"profile {profile} committed with unwritten words")
        self.active[profile] = bank
        self.valid[profile] = True
        words = self.banks[profile][bank][:SENT_WORDS]
        self.sends.append({"time": time, "profile": profile, "words": list(words)})

    def load(self, profile):
        if not self.valid[profile]:
            return [0] * SET_WORDS
        return list(self.banks[profile][self.active[profile]])

    def active_set(self, profile):
        return list(self.banks[profile][self.active[profile]])

    def chirp_writes(self):
        writes = []
        for send in self.sends:
            for word, data in enumerate(send["words"]):
                writes.append(((send["profile"] << 3) | word, data))
        return writes

    def generator_set(self, profile, time, writer_cycles):
        """Words 0 to 5 that the chirp generator applies at a ramp start at time."""
        words = [0] * 6
        for send in self.sends:
            if send["profile"] == profile and send["time"] + writer_cycles < time:
                words = send["words"][:6]
        return words


# ============================================================================
# Correction loop at the level of chirps
# ============================================================================

class CorrectionLoop:
    def __init__(self, store, fir_taps, passes, threshold, timing):
        self.store = store
        self.fir_taps = fir_taps
        self.passes = passes
        self.threshold = threshold
        self.timing = timing
        self.closes = []
        self.ready = []
        self.current = None
        self.fit_count = 0
        self.aborts = 0
        self.skips = 0
        self.last_deviation = 0
        self.last_residual = 0
        self.last_passes = 0
        self.log = []

    def duration(self, result, count):
        timing = self.timing
        cycles = result["passes_run"] * math.ceil(timing["entry_cycles"] * count)
        cycles += result["solves"] * timing["solve_cycles"]
        if result["status"] == "commit":
            cycles += timing["writeout_cycles"]
        return cycles

    def close(self, buffer_record, time):
        self.closes.append((time, buffer_record))
        self.closes.sort(key=lambda item: item[0])

    def start_next(self, time):
        while self.current is None and self.ready:
            record = self.ready.pop(0)
            start = max(time, record["closed"])
            count = len(record["entries"])
            if count < MIN_ENTRIES:
                self.skips += 1
                self.log.append(("skip", start, record["chirp"], "count"))
                continue
            result = run_fit(record["entries"], record["shift"], record["rho"], self.fir_taps,
                             self.passes, self.threshold, self.store.snapshots[record["buffer"]])
            end = start + self.duration(result, count)
            self.current = {"record": record, "result": result, "start": start, "end": end}

    def finish(self):
        fit = self.current
        record = fit["record"]
        result = fit["result"]
        self.current = None
        if result["status"] != "commit":
            self.skips += 1
            self.log.append(("skip", fit["end"], record["chirp"], "pivot"))
            return
        self.store.write_set(record["profile"], result["words"], fit["end"])
        self.fit_count += 1
        self.last_deviation = result["deviation"]
        self.last_residual = result["residual"]
        self.last_passes = result["passes_run"]
        self.log.append(("commit", fit["end"], record["chirp"], result))

    def advance(self, until):
        while True:
            end = self.current["end"] if self.current else math.inf
            closed = self.closes[0][0] if self.closes else math.inf
            time = min(end, closed)
            if time >= until:
                return
            if end <= closed:
                self.finish()
            else:
                self.ready.append(self.closes.pop(0)[1])
            self.start_next(time)

    def reuse(self, buffer, time, chirp):
        """An accepted, recorded ramp start at time whose chirp fills buffer."""
        if any(record["buffer"] == buffer for _, record in self.closes):
            raise RuntimeError(f"chirp {chirp} reuses buffer {buffer} before its previous chirp closed")
        if self.current and self.current["record"]["buffer"] == buffer:
            self.aborts += 1
            self.log.append(("abort", time, self.current["record"]["chirp"], "running"))
            self.current = None
        for record in [r for r in self.ready if r["buffer"] == buffer]:
            self.ready.remove(record)
            self.log.append(("drop", time, record["chirp"], "waiting"))
        self.start_next(time)

    def busy(self):
        return self.current is not None or bool(self.ready) or bool(self.closes)
