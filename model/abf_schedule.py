import sys

CHANNELS = 8
BEAMS = 4
FACE_LIMIT = 512
GATE_CYCLES = 1024
NEVER = 10 ** 9

# Latencies in core cycles, from the decision of an operation to the first decision that can use its result.
LATENCY = {
    "bank": 3,            # read granted, wrapper register, engine register
    "sum": 9,             # last MAC step to its result in the bank
    "sum_vector": 10,     # last MAC step to its result in the vector registers
    "sum_finish": 7,      # last MAC step to the finish stage
    "scale": 5,           # scaler issue to its result in the bank
    "scale_vector": 6,    # scaler issue to its result in the vector registers
    "scale_finish": 3,    # scaler issue to the finish stage
    "pivot": 17,          # last pivot step to rho, through the Newton unit
    "norm": 18,           # last norm step to the reciprocal
    "load": 3,            # trace times delta
    "steering": 3,        # steering read to its pair in the vector registers
    "drain": 11,          # failed pivot to an empty pipeline
}

STREAM_DEPTH = 3
LIMITS = {"intake": 16, "readout": 16}     # cycles a request waits before it is overdue
STEERING_WAIT = 17      # the other engine's copy and one register access
START_WAIT = 1          # the loading multiplier, when both engines start together
GAP = 2                 # last block-form write to the engine's next start
LIMIT = 4000


def row_words(row):
    return row // 2 + 1


# MAC TASKS IN ISSUE ORDER
# Each step names what it needs first: a new word of the column stream, a new pair from the vector
# registers (port), or nothing (the second half of a word or pair, or the pivot row register).

def column_steps(j):
    # words of row i in order, the start word taken beside the last product word when it stands alone
    if j == 0:
        return ["stream"]
    steps = []
    for k in range(j):
        steps.append("stream" if k % 2 == 0 else None)
    if j % 2 == 0:
        steps[-1] = "stream2" if steps[-1] == "stream" else "stream"
    return steps


def forward_task(b, i, own_step):
    # products k = i-1 down to 0, so that for odd i the first pair also holds a[b][i]
    alone = i % 2 == 0
    steps = ["port"] + ["port", None] * (i // 2) if (own_step and alone) else None
    if steps is None:
        steps = ["port" if k % 2 == 0 else None for k in range(i)] or ["port"]
    return {"kind": "forward", "beam": b, "row": i, "steps": steps, "own": alone and i > 0}


def cholesky_tasks(columns):
    tasks = []
    for j in range(columns):
        tasks.append({"kind": "pivot", "row": j, "column": j, "steps": [None] * max(1, (j + 1) // 2)})
        for i in range(j + 1, CHANNELS):
            tasks.append({"kind": "column", "row": i, "column": j, "steps": column_steps(j)})
    return tasks


def forward_tasks(own_step):
    return [forward_task(b, i, own_step) for i in range(CHANNELS) for b in range(BEAMS)]


def norm_tasks():
    return [{"kind": "norm", "beam": b, "steps": ["port"] * 4} for b in range(BEAMS)]


def back_tasks(own_step):
    tasks = []
    for i in range(CHANNELS - 1, -1, -1):
        alone = i % 2 == 1
        products = CHANNELS - 1 - i
        if own_step and alone:
            steps = ["port"] + ["port" if k % 2 == 0 else None for k in range(products)]
        else:
            steps = ["port" if k % 2 == 0 else None for k in range(products)] or ["port"]
        for b in range(BEAMS):
            tasks.append({"kind": "back", "beam": b, "row": i, "steps": steps, "own": alone and i < CHANNELS - 1})
    return tasks


def plain_tasks():
    return [{"kind": "plain", "beam": b, "row": i, "steps": ["port"]}
            for i in range(CHANNELS) for b in range(BEAMS)]


def register_key(task):
    if task["kind"] in ("pivot", "column"):
        return ("row", task["column"])
    if task["kind"] == "forward":
        return ("row", task["row"])
    if task["kind"] == "back" and task["row"] < CHANNELS - 1:
        return ("back", task["row"])
    return None


def scaling_order(entry):
    rank = {"factor": 0, "forward": 1, "back": 2, "z": 3}[entry["kind"]]
    if entry["kind"] == "z":
        return (rank, -entry["key"][1], entry["key"][0])
    return (rank, entry["order"])


# ONE FACE ON ONE ENGINE
# Every access of the bank port, the vector read port, the MAC, the scaler and the finish stage is
# counted cycle by cycle. The other lane's intake and the other face's weight record take the bank
# port from the cycles given.

class Face:
    def __init__(self, registers=2, fallback_column=None, intake_at=None, readout_at=None,
                 steering_wait=0, newton_wait=1, pivot_entry=True, own_step=False, column_queue=False):
        self.registers = registers
        self.fallback_column = fallback_column
        self.intake_at = intake_at
        self.readout_at = readout_at
        self.steering_wait = steering_wait
        self.newton_wait = newton_wait
        self.pivot_entry = pivot_entry
        self.own_step = own_step
        self.column_queue = column_queue
        self.stats = {"mac": 0, "port": 0, "bank engine": 0, "bank other": 0, "scaler": 0,
                      "engine wait": 0, "intake wait": 0, "readout wait": 0, "write burst": 0}
        self.bubbles_by_phase = {}

    # STATE
    def setup(self):
        lat = LATENCY
        self.cycle = 0
        fallback = self.fallback_column is not None
        if fallback:
            tasks = cholesky_tasks(self.fallback_column + 1)
            cut = next(n for n, task in enumerate(tasks)
                       if task["kind"] == "pivot" and task["column"] == self.fallback_column)
            self.streams = [tasks[:cut + 1],
                            [task for task in forward_tasks(self.own_step) if task["row"] < self.fallback_column]]
            self.loads = [("row", j) for j in range(self.fallback_column + 1)]
        else:
            self.streams = [cholesky_tasks(CHANNELS),
                            forward_tasks(self.own_step) + norm_tasks() + back_tasks(self.own_step)]
            self.loads = [("row", j) for j in range(CHANNELS)] + [("back", i) for i in range(CHANNELS - 2, -1, -1)]
        self.heads = [0, 0]
        self.current = None
        self.owner = None
        self.step = 0
        self.users = {}
        for task in self.streams[0] + self.streams[1]:
            key = register_key(task)
            if key is not None:
                self.users[key] = self.users.get(key, 0) + 1

        self.written = {}
        self.rho = {}
        self.recip = {}
        self.y = {}
        self.z = {}
        self.w = {}
        self.load_ready = lat["load"]
        self.steering = {}
        self.copy_steering(1 + self.steering_wait)

        self.register_free = [0] * self.registers
        self.register_of = {}
        self.row_ready = {}
        self.load_index = 0
        self.load_words = None
        self.load_landed = 0

        self.stream_plan = []
        for task in self.streams[0]:
            if task["kind"] == "column":
                for word in range(task["column"] // 2 + 1):
                    self.stream_plan.append((task["row"], task["column"], word))
        self.stream_next = 0
        self.stream = []

        self.scalings = []
        self.order = 0
        self.finish_busy = set()
        self.bank_writes = {}
        self.final_left = 4 * 4
        self.finals = []      # (beam, pair, cycle from which it can be read)
        self.done = None
        self.fallback_at = None
        self.plain = False

        self.intake_left = 0
        self.readout_left = 0
        self.rotation = 0
        self.burst = 0
        self.waiting = {"engine": 0, "intake": 0, "readout": 0}

    def copy_steering(self, start):
        # pair-major, so that every beam's first pair arrives in the first four reads
        for n in range(16):
            pair, beam = n // 4, n % 4
            self.steering[(beam, pair)] = start + n + LATENCY["steering"]

    def add_scaling(self, kind, key, input_ready, factor_key):
        self.order += 1
        self.scalings.append({"kind": kind, "key": key, "input": input_ready, "factor": factor_key,
                              "order": self.order})
        self.scalings.sort(key=scaling_order)

    def factor_ready(self, entry):
        kind, key = entry["factor"]
        if kind == "rho":
            return self.rho.get(key, NEVER)
        if kind == "recip":
            return self.recip.get(key, NEVER)
        return 0

    # BANK PORT
    def bank(self):
        cycle = self.cycle
        lat = LATENCY
        if self.intake_at is not None and cycle == self.intake_at:
            self.intake_left = 36
        if self.readout_at is not None and cycle == self.readout_at:
            self.readout_left = 16

        wanted = None
        for entry in self.scalings:
            if entry["kind"] == "factor" and entry["input"] is None:
                if self.written.get(("c1",) + entry["key"], NEVER) <= cycle:
                    wanted = ("c1", entry)
                break
        if wanted is None:
            wanted = self.stream_request(cycle)
        if wanted is None and self.load_words:
            kind, index, part = self.load_words[0]
            if kind == "row":
                ready = all(self.written.get((index, position), NEVER) <= cycle
                            for position in (2 * part, 2 * part + 1) if position < index - 1)
            else:
                ready = self.written.get((part, index), NEVER) <= cycle
            if ready:
                wanted = ("load", None)

        for name, waiting in (("engine", wanted), ("intake", self.intake_left), ("readout", self.readout_left)):
            if not waiting:
                self.waiting[name] = 0
        if cycle in self.bank_writes:
            self.burst += 1
            self.stats["write burst"] = max(self.stats["write burst"], self.burst)
            self.stats["bank engine"] += 1
            for name, waiting in (("engine", wanted), ("intake", self.intake_left), ("readout", self.readout_left)):
                if waiting:
                    self.stats[name + " wait"] += 1
                    self.waited(name)
            return
        self.burst = 0
        contenders = [name for name, waiting in (("engine", wanted), ("intake", self.intake_left),
                                                 ("readout", self.readout_left)) if waiting]
        if not contenders:
            return
        # The engine goes first, unless the intake or the weight record has waited its limit. These two
        # take turns between themselves.
        others = [name for name in ("intake", "readout") if name in contenders]
        if len(others) == 2 and self.rotation:
            others.reverse()
        overdue = [name for name in others if self.waiting[name] >= LIMITS[name]]
        if "engine" in contenders and not overdue:
            winner = "engine"
        else:
            winner = (overdue or others)[0]
            self.rotation = int(winner == "intake")
        for name in contenders:
            if name != winner:
                self.stats[name + " wait"] += 1
                self.waited(name)
            else:
                self.waiting[name] = 0
        if winner == "intake":
            self.intake_left -= 1
            self.stats["bank other"] += 1
            return
        if winner == "readout":
            self.readout_left -= 1
            self.stats["bank other"] += 1
            return
        self.stats["bank engine"] += 1
        self.stats["bank reads"] = self.stats.get("bank reads", 0) + 1
        kind, entry = wanted
        if kind == "c1":
            entry["input"] = cycle + lat["bank"]
        elif kind == "load":
            self.load_words.pop(0)
            self.load_landed = max(self.load_landed, cycle + lat["bank"])
        else:
            self.stream.append(cycle + lat["bank"])
            self.stream_next += 1

    def waited(self, name):
        self.waiting[name] += 1
        key = "longest " + name + " wait"
        self.stats[key] = max(self.stats.get(key, 0), self.waiting[name])

    def stream_request(self, cycle):
        if self.stream_next < len(self.stream_plan) and len(self.stream) < STREAM_DEPTH:
            row, column, word = self.stream_plan[self.stream_next]
            if all(self.written.get((row, position), NEVER) <= cycle
                   for position in (2 * word, 2 * word + 1) if position < column):
                return ("stream", None)
        return None

    # ROW REGISTERS
    def row_loads(self):
        cycle = self.cycle
        if self.load_words is None and self.load_index < len(self.loads):
            register = self.load_index % self.registers
            if self.register_free[register] <= cycle:
                kind, index = self.loads[self.load_index]
                if kind == "row":
                    self.load_words = [("row", index, word) for word in range(row_words(index))]
                else:
                    self.load_words = [("back", index, row) for row in range(index + 1, CHANNELS)]
                self.load_landed = 0
                self.register_free[register] = NEVER
        if self.load_words == []:
            key = self.loads[self.load_index]
            ready = self.load_landed
            if key[0] == "row" and key[1] > 0:
                ready = max(ready, self.written.get((key[1], key[1] - 1), NEVER))
            if ready < NEVER:
                self.row_ready[key] = ready
                self.register_of[key] = self.load_index % self.registers
                self.load_words = None
                self.load_index += 1

    # SCALER
    def scaler(self, port_busy=False):
        cycle = self.cycle
        lat = LATENCY
        for entry in self.scalings:
            if entry["input"] is None or entry["input"] > cycle or self.factor_ready(entry) > cycle:
                continue
            if port_busy and entry["kind"] != "factor":
                continue
            # an overdue intake or weight record stops the scaler's bank writes
            if entry["kind"] == "factor" and self.overdue():
                continue
            if cycle + lat["scale_finish"] in self.finish_busy:
                continue
            self.scalings.remove(entry)
            self.finish_busy.add(cycle + lat["scale_finish"])
            self.stats["scaler"] += 1
            kind, key = entry["kind"], entry["key"]
            result = cycle + lat["scale" if kind == "factor" else "scale_vector"]
            if kind != "factor":
                self.stats["port"] += 1
            if kind == "factor":
                self.written[key] = result
                self.bank_writes[result - 1] = True
            elif kind == "forward":
                self.y[key] = result
            elif kind == "z":
                self.z[key] = result
                if self.fallback_at is not None and all((key[0], i) in self.z for i in range(CHANNELS)):
                    self.add_finals(key[0], result)
            elif kind == "back":
                self.w[key] = result
                if key[1] == 0:
                    self.add_finals(key[0], result)
            return True
        return False

    def overdue(self):
        return any(self.waiting[name] >= LIMITS[name] for name in ("intake", "readout"))

    # BLOCK FORM
    # Once a beam's last weight is home, its four pairs are read from the port one a cycle, shifted,
    # and written into the slot two cycles after their read.
    def add_finals(self, beam, ready):
        for pair in range(4):
            self.finals.append((beam, pair, ready))

    def final_write(self, port_taken):
        if port_taken or not self.finals or self.overdue():
            return
        beam, pair, ready = self.finals[0]
        if ready > self.cycle:
            return
        self.finals.pop(0)
        self.stats["port"] += 1
        self.bank_writes[self.cycle + 2] = True
        self.final_left -= 1
        if self.final_left == 0:
            self.done = self.cycle + 3

    # MAC
    def task_ready(self, task):
        cycle = self.cycle
        kind = task["kind"]
        if kind == "pivot":
            return self.row_ready.get(("row", task["column"]), NEVER) <= cycle and self.load_ready <= cycle
        if kind == "column":
            return self.row_ready.get(("row", task["column"]), NEVER) <= cycle
        b = task.get("beam")
        if kind == "forward":
            i = task["row"]
            return (self.row_ready.get(("row", i), NEVER) <= cycle and self.steering[(b, i // 2)] <= cycle
                    and all(self.y.get((b, k), NEVER) <= cycle for k in range(i)))
        if kind == "plain":
            return self.steering[(b, task["row"] // 2)] <= cycle
        if kind == "norm":
            return all(self.y.get((b, i), NEVER) <= cycle for i in range(CHANNELS))
        i = task["row"]
        ready = self.z.get((b, i), NEVER) <= cycle
        ready = ready and all(self.w.get((b, k), NEVER) <= cycle for k in range(i + 1, CHANNELS))
        if i < CHANNELS - 1:
            ready = ready and self.row_ready.get(("back", i), NEVER) <= cycle
        return ready

    def mac_step(self):
        # the step the MAC can issue this cycle, as (task, step), or None
        cycle = self.cycle
        if self.current is None:
            if self.fallback_at is not None and not self.plain:
                return None
            for owner in (0, 1):
                if self.heads[owner] < len(self.streams[owner]):
                    task = self.streams[owner][self.heads[owner]]
                    if self.task_ready(task) and self.step_ready(task, 0, 0):
                        return task, 0, owner
            return None
        task, step, popped = self.current, self.step, self.popped
        if not self.step_ready(task, step, popped):
            return None
        return task, step, self.owner

    def step_ready(self, task, step, popped):
        cycle = self.cycle
        words = task["column"] // 2 + 1 if task["kind"] == "column" else 0
        if words:
            word = words - 1 if step == len(task["steps"]) - 1 else step // 2
            word -= popped
            if len(self.stream) <= word or self.stream[word] > cycle:
                return False
        if task.get("own") and not self.own_step and step == 0 and self.own_loaded != task:
            return False
        return True

    def mac(self, port_taken):
        cycle = self.cycle
        lat = LATENCY
        issue = self.mac_step()
        if issue is None:
            return
        task, step, owner = issue
        need = task["steps"][step]
        if need == "port" and port_taken:
            return
        if self.current is None:
            self.current = task
            self.owner = owner
            self.step = 0
            self.popped = 0
        words = task["column"] // 2 + 1 if task["kind"] == "column" else 0
        self.stats["mac"] += 1
        if need == "port":
            self.stats["port"] += 1
        self.step += 1
        last = self.step == len(task["steps"])
        if words and not last and self.step % 2 == 0:
            self.stream.pop(0)
            self.popped += 1
        if not last:
            return
        if words:
            del self.stream[:words - self.popped]
        self.current = None
        self.heads[self.owner] += 1
        self.finish_busy.add(cycle + lat["sum_finish"])
        key = register_key(task)
        if key is not None:
            self.users[key] -= 1
            if self.users[key] == 0 and key in self.register_of:
                self.register_free[self.register_of[key]] = cycle + 2
        home = cycle + lat["sum"]
        vector_home = cycle + lat["sum_vector"]
        kind = task["kind"]
        if kind == "pivot":
            if task["column"] == self.fallback_column:
                self.fallback_at = cycle + lat["sum_finish"] + 1
            else:
                self.rho[task["column"]] = cycle + lat["pivot"] + self.newton_wait
        elif kind == "column":
            if (task["row"] == task["column"] + 1 and self.pivot_entry) or self.column_queue:
                self.add_scaling("factor", (task["row"], task["column"]), home, ("rho", task["column"]))
            else:
                self.written[("c1", task["row"], task["column"])] = home
                self.bank_writes[home - 1] = True
                self.add_scaling("factor", (task["row"], task["column"]), None, ("rho", task["column"]))
        elif kind == "forward":
            self.add_scaling("forward", (task["beam"], task["row"]), vector_home, ("rho", task["row"]))
        elif kind == "back":
            self.add_scaling("back", (task["beam"], task["row"]), vector_home, ("rho", task["row"]))
        elif kind == "plain":
            self.y[(task["beam"], task["row"])] = vector_home
        else:
            b = task["beam"]
            self.recip[b] = cycle + lat["norm"] + self.newton_wait
            for i in range(CHANNELS - 1, -1, -1):
                self.add_scaling("z", (b, i), self.y[(b, i)], ("recip", b))

    # FALLBACK
    def fallback(self):
        if self.fallback_at is None or self.plain or self.current is not None:
            return
        if self.cycle >= self.fallback_at + LATENCY["drain"]:
            self.plain = True
            self.scalings = []
            self.y = {}
            self.copy_steering(self.cycle + self.steering_wait)
            self.streams = [[], plain_tasks() + norm_tasks()]
            self.heads = [0, 0]

    # OWN TERM REGISTER
    # The own term of a task whose first pair does not hold it is read ahead, in a cycle that leaves
    # the vector port free.
    def own_read(self, port_taken):
        if self.own_step or port_taken:
            return
        if self.current is not None and self.current["steps"][self.step] == "port":
            return
        index = self.heads[1]
        if self.current is not None and self.owner == 1 and (self.step > 0 or not self.current.get("own")):
            index += 1
        if index >= len(self.streams[1]):
            return
        task = self.streams[1][index]
        if not task.get("own") or self.own_loaded == task:
            return
        b, i = task["beam"], task["row"]
        ready = self.steering.get((b, i // 2), NEVER) if task["kind"] == "forward" else self.z.get((b, i), NEVER)
        if ready <= self.cycle:
            self.own_loaded = task
            self.stats["port"] += 1

    def run(self):
        self.setup()
        self.own_loaded = None
        while self.done is None and self.cycle < LIMIT:
            self.fallback()
            self.row_loads()
            self.bank()
            self.row_loads()
            issue = self.mac_step()
            mac_port = issue is not None and issue[0]["steps"][issue[1]] == "port"
            port_taken = self.scaler(mac_port)
            mac_before = self.stats["port"]
            self.mac(port_taken)
            port_taken = port_taken or self.stats["port"] != mac_before
            own_before = self.stats["port"]
            self.own_read(port_taken)
            self.final_write(port_taken or self.stats["port"] != own_before)
            self.cycle += 1
        return self.done if self.done is not None else LIMIT


# SWEEPS

def face_cycles(**options):
    face = Face(**options)
    return face.run(), face


def worst_over_phases(registers=2, fallback_column=None, intake_step=1, record_step=4, **options):
    # The other engine's steering copy and one register access go ahead of this engine's copy,
    # and the loading multiplier's other start costs one cycle.
    alone, _ = face_cycles(registers=registers, fallback_column=fallback_column, **options)
    worst = (alone, None, None, None)
    for intake_at in range(0, alone, intake_step):
        for readout_at in (None,) + tuple(range(0, alone, record_step)):
            cycles, face = face_cycles(registers=registers, fallback_column=fallback_column, intake_at=intake_at,
                                       readout_at=readout_at, steering_wait=STEERING_WAIT, **options)
            cycles += START_WAIT
            if cycles > worst[0]:
                worst = (cycles, intake_at, readout_at, face)
    return alone, worst


def main():
    print("One face on one engine, alone")
    alone, face = face_cycles()
    stats = face.stats
    stats["bank writes"] = len(face.bank_writes)
    for label, key in (("MAC steps", "mac"), ("scaler issues", "scaler"), ("vector port reads", "port"),
                       ("bank reads of the engine", "bank reads"), ("bank writes of the engine", "bank writes"),
                       ("longest run of engine writes", "write burst")):
        print(f"  {label:<36}{stats[key]:>6}")
    print(f"  {'cycles':<36}{alone:>6}")
    print()

    print("Cycles alone without each register that the schedule adds")
    for label, options in (("none removed", {}), ("one row register", {"registers": 1}),
                           ("no pivot entry register", {"pivot_entry": False}),
                           ("no own-term register", {"own_step": True}),
                           ("with a column queue (not built)", {"column_queue": True}),
                           ("three row registers (not built)", {"registers": 3})):
        print(f"  {label:<36}{face_cycles(**options)[0]:>6}")
    print()

    print("Worst case over the start of the other lane's intake (36 writes) and of the other face's")
    print("weight record (16 reads), every cycle and every fourth cycle of the solve (every second and")
    print("eighth after a failed pivot), with the other engine's steering copy and a register access")
    print("ahead of this one and a wait at the loading multiplier")
    print(f"  {'case':<24}{'alone':>7}{'worst':>7}{'intake at':>11}{'record at':>11}{'result':>8}")
    failed = False
    worst_face = None
    worst_all = 0
    cases = [("normal", None)] + [(f"fallback at column {j}", j) for j in range(CHANNELS)]
    for label, column in cases:
        steps = {} if column is None else {"intake_step": 2, "record_step": 8}
        alone, (worst, intake_at, readout_at, face) = worst_over_phases(fallback_column=column, **steps)
        fits = worst + GAP <= FACE_LIMIT
        failed |= not fits
        if worst > worst_all:
            worst_all, worst_face = worst, face
        print(f"  {label:<24}{alone:>7}{worst:>7}{str(intake_at):>11}{str(readout_at):>11}"
              f"{'fits' if fits else 'over':>8}")
    print()

    print("Longest wait at the bank port in the worst case, in cycles")
    stats = worst_face.stats if worst_face is not None else face.stats
    for name in ("engine", "intake", "readout"):
        print(f"  {name:<36}{stats.get('longest ' + name + ' wait', 0):>6}")
    print()

    print(f"Cycles a gate, two faces a MAC at SOLVER_MACS = 2 and four at 1, each face with its gap of {GAP}")
    for macs in (2, 1):
        gate = (worst_all + GAP) * (4 // macs)
        limit = GATE_CYCLES * (2 // macs)
        print(f"  SOLVER_MACS = {macs}: {gate} against {limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
