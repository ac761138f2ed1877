#!/usr/bin/env python3
# =============================================================================
# dxb_xbar_model.py : cycle model of both crossbars and their credits
# =============================================================================

import argparse
import os
import random
import statistics
import sys
from collections import deque
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dxb_ref  # noqa: E402

PORTS       = 8
CREDIT_WAIT = 8
RING        = 64

FAULTS = ("none", "relay-credit-early", "no-port-register", "credit-leak")


# =============================================================================
# Settings
# =============================================================================

class Settings:
    def __init__(self, **values):
        self.depth = 4
        self.rsp_depth = None
        self.heads = 2
        self.relay = 3
        self.slice_credits = 8
        self.latency = 8
        self.rob_depth = 24
        self.traffic = "column"
        self.write_share = 0.0
        self.tile_credit_delay = 2
        self.slice_credit_delay = 4
        self.rsp_credit_delay = 2
        self.cycles = 12000
        self.warmup = 1000
        self.seed = 1
        self.active = tuple(range(PORTS))
        self.fault = "none"
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


# =============================================================================
# Read address streams
# =============================================================================

class CommandStream:
    """Slice of every read word from random fetch commands of one tile."""

    def __init__(self, rng, order):
        self.rng = rng
        self.order = order
        self.table = [self.random_entry() for slot in range(dxb_ref.SLOTS)]
        self.pending = deque()

    def random_entry(self):
        pitch = self.rng.randint(1, 255)
        return dxb_ref.BaseEntry(base=self.rng.getrandbits(28), pitch=pitch,
                                 last_row=self.rng.randint(63, 4095),
                                 last_word=self.rng.randint(0, min(2047, 8 * pitch - 1)))

    def refill(self):
        slot = self.rng.randrange(dxb_ref.SLOTS)
        entry = self.table[slot]
        command = dxb_ref.FetchCommand(slot=slot, x=self.rng.randint(0, entry.last_word),
                                       y=self.rng.randint(0, entry.last_row),
                                       width=self.rng.randint(1, 8),
                                       height=self.rng.randint(1, 64))
        if self.order == "row":
            for row_index in range(command.height):
                for column_index in range(command.width):
                    line, word = dxb_ref.word_address(command, entry, column_index, row_index)
                    self.pending.append(dxb_ref.slice_of(line))
        else:
            self.pending.extend(dxb_ref.block_slices(command, entry))

    def next(self):
        if not self.pending:
            self.refill()
        return self.pending[0]

    def take(self):
        if not self.pending:
            self.refill()
        return self.pending.popleft()


class UniformStream:
    def __init__(self, rng):
        self.rng = rng
        self.value = rng.randrange(PORTS)

    def next(self):
        return self.value

    def take(self):
        value = self.value
        self.value = self.rng.randrange(PORTS)
        return value


class FixedStream:
    def __init__(self, slice_index):
        self.value = slice_index

    def next(self):
        return self.value

    def take(self):
        return self.value


# =============================================================================
# Crossbar with shared input buffers, relays and output arbiters
# =============================================================================

class Crossbar:
    """Eight input buffers of two heads each, relays at each half's centre.

    A head is the oldest entry bound for its half. A relay pop in cycle k
    returns its credit to the input buffer for use in cycle k + 2.
    """

    def __init__(self, settings, output_credits, depth):
        self.depth = depth
        self.relay_depth = settings.relay
        self.single_head = settings.heads == 1
        self.relay_delay = 1 if settings.fault == "relay-credit-early" else 2
        self.buffers = [[] for index in range(PORTS)]
        self.relays = [deque() for index in range(2 * PORTS)]
        self.relay_credits = [settings.relay] * (2 * PORTS)
        self.relay_due = [[0] * (2 * PORTS) for index in range(RING)]
        self.last_grant = [PORTS - 1] * PORTS
        self.output_credits = [0] * PORTS if output_credits else None

    def apply_due(self, cycle):
        due = self.relay_due[cycle % RING]
        credits = self.relay_credits
        for index in range(2 * PORTS):
            if due[index]:
                credits[index] += due[index]
                due[index] = 0

    def arbitrate(self, cycle, deliver):
        """Grant one relay head per output. deliver(output, item) is called per grant."""
        relays = self.relays
        requests = [None] * PORTS
        for index in range(2 * PORTS):
            relay = relays[index]
            if relay:
                output = relay[0][0]
                if requests[output] is None:
                    requests[output] = [index >> 1]
                else:
                    requests[output].append(index >> 1)
        due = self.relay_due[(cycle + self.relay_delay) % RING]
        credits = self.output_credits
        for output in range(PORTS):
            inputs = requests[output]
            if inputs is None:
                continue
            if credits is not None:
                if credits[output] == 0:
                    continue
                credits[output] -= 1
            last = self.last_grant[output]
            winner = None
            for source in inputs:
                if source > last:
                    winner = source
                    break
            if winner is None:
                winner = inputs[0]
            self.last_grant[output] = winner
            index = winner * 2 + (output >> 2)
            item = relays[index].popleft()
            due[index] += 1
            deliver(output, item[1])

    def advance(self):
        """Move each buffer's two heads into their relays. Returns pops per input."""
        pops = [0] * PORTS
        credits = self.relay_credits
        for source in range(PORTS):
            buffer = self.buffers[source]
            if not buffer:
                continue
            west = east = -1
            for position, entry in enumerate(buffer):
                if entry[0] < 4:
                    if west < 0:
                        west = position
                        if east >= 0 or self.single_head:
                            break
                elif east < 0:
                    east = position
                    if west >= 0 or self.single_head:
                        break
            if self.single_head:
                if west > 0:
                    west = -1
                if east > 0:
                    east = -1
            leaving = []
            if west >= 0 and credits[source * 2] > 0:
                credits[source * 2] -= 1
                self.relays[source * 2].append(buffer[west])
                leaving.append(west)
            if east >= 0 and credits[source * 2 + 1] > 0:
                credits[source * 2 + 1] -= 1
                self.relays[source * 2 + 1].append(buffer[east])
                leaving.append(east)
            for position in sorted(leaving, reverse=True):
                del buffer[position]
            for index in (source * 2, source * 2 + 1):
                if len(self.relays[index]) > self.relay_depth:
                    raise RuntimeError("relay %d of input %d overrun" % (index & 1, source))
            pops[source] = len(leaving)
        return pops

    def write(self, source, output, item):
        if len(self.buffers[source]) >= self.depth:
            raise RuntimeError("input buffer %d overrun" % source)
        self.buffers[source].append((output, item))

    def idle(self):
        return not any(self.buffers) and not any(self.relays)


# =============================================================================
# Cluster: tiles, forward and response crossbars, slices
# =============================================================================

class Flit:
    __slots__ = ("source", "dest", "kind", "sequence", "sent", "record", "last")

    def __init__(self, source, dest, kind, sequence, sent, record=None, last=False):
        self.source = source
        self.dest = dest
        self.kind = kind
        self.sequence = sequence
        self.sent = sent
        self.record = record
        self.last = last


class Cluster:
    def __init__(self, settings):
        self.settings = settings
        self.rng = random.Random(settings.seed)
        self.rsp_depth = settings.rsp_depth or settings.depth
        self.forward = Crossbar(settings, True, settings.depth)
        self.response = Crossbar(settings, False, self.rsp_depth)
        self.cycle = 0
        self.stopped = False
        self.errors = []

        # Tiles
        self.tile_credits = [0] * PORTS
        self.tile_due = [[0] * PORTS for index in range(RING)]
        self.tile_pending = [settings.depth] * PORTS
        self.forward_register = [None] * PORTS
        self.rob = [deque() for index in range(PORTS)]
        self.rob_free = [settings.rob_depth or 1 << 30] * PORTS
        self.rob_due = [[0] * PORTS for index in range(RING)]
        self.burst = [0] * PORTS
        self.burst_dest = [0] * PORTS
        self.acks_due = [0] * PORTS
        self.sequence = [[0] * PORTS for index in range(PORTS)]
        self.streams = [self.make_stream(tile) for tile in range(PORTS)]
        self.pops_seen = 0

        # Slices
        self.slice_due = [[0] * PORTS for index in range(RING)]
        self.slice_handout = [settings.slice_credits] * PORTS
        self.arrivals = [[] for index in range(RING)]
        self.slice_queue = [deque() for index in range(PORTS)]
        self.slice_rsp_credits = [0] * PORTS
        self.slice_rsp_due = [[0] * PORTS for index in range(RING)]
        self.rsp_pending = [self.rsp_depth] * PORTS
        self.expected = [[0] * PORTS for index in range(PORTS)]

        # Figures
        self.delivered = 0
        self.delivered_reads = 0
        self.forward_latency = []
        self.round_trip = []
        self.outstanding_peak = 0
        self.slice_queue_peak = 0

    def make_stream(self, tile):
        traffic = self.settings.traffic
        rng = random.Random(self.settings.seed * 1000 + tile)
        if traffic == "uniform":
            return UniformStream(rng)
        if traffic == "permutation":
            return FixedStream(tile)
        return CommandStream(rng, traffic)

    def measuring(self):
        start = self.settings.warmup
        return start <= self.cycle < start + self.settings.cycles

    # -------------------------------------------------------------------------
    # One clock cycle
    # -------------------------------------------------------------------------

    def step(self):
        settings = self.settings
        cycle = self.cycle
        slot = cycle % RING
        credit_open = cycle >= CREDIT_WAIT - 1

        # Credits due in this cycle
        for port in range(PORTS):
            self.tile_credits[port] += self.tile_due[slot][port]
            self.rob_free[port] += self.rob_due[slot][port]
            self.slice_rsp_credits[port] += self.slice_rsp_due[slot][port]
            self.forward.output_credits[port] += self.slice_due[slot][port]
            self.tile_due[slot][port] = 0
            self.rob_due[slot][port] = 0
            self.slice_rsp_due[slot][port] = 0
            self.slice_due[slot][port] = 0
        self.forward.apply_due(cycle)
        self.response.apply_due(cycle)

        # Reorder buffer read-out, one word a cycle in tag order
        for tile in range(PORTS):
            rob = self.rob[tile]
            if rob and rob[0][1] is not None and rob[0][1] <= cycle:
                record = rob.popleft()
                self.rob_due[(cycle + 1) % RING][tile] += 1
                if self.measuring():
                    self.round_trip.append(cycle + 1 - record[0])

        # Response outputs to the tiles; the reorder entry is visible 3 cycles on
        def deliver_response(tile, flit):
            if flit.kind == "ack":
                self.acks_due[tile] -= 1
            else:
                flit.record[1] = cycle + 3

        self.response.arbitrate(cycle, deliver_response)

        # Response input buffers return at most one credit a cycle to each slice
        pops = self.response.advance()
        for port in range(PORTS):
            self.rsp_pending[port] += pops[port]
            if credit_open and self.rsp_pending[port]:
                self.rsp_pending[port] -= 1
                self.slice_rsp_due[(cycle + 1 + settings.rsp_credit_delay) % RING][port] += 1

        # Slice responses
        for port in range(PORTS):
            queue = self.slice_queue[port]
            if queue and queue[0][0] <= cycle and self.slice_rsp_credits[port]:
                self.slice_rsp_credits[port] -= 1
                flit = queue.popleft()[1]
                self.response.write(port, flit.source, flit)

        # Forward outputs: output register, then the port register at the slice
        arrival_delay = 1 if settings.fault == "no-port-register" else 2

        def deliver_forward(port, flit):
            self.arrivals[(cycle + arrival_delay) % RING].append((port, flit))
            self.slice_due[(cycle + arrival_delay + settings.slice_credit_delay + 2) % RING][port] += 1

        self.forward.arbitrate(cycle, deliver_forward)

        # Slice initial credits, one a cycle
        if credit_open:
            for port in range(PORTS):
                if self.slice_handout[port]:
                    self.slice_handout[port] -= 1
                    self.slice_due[(cycle + 3) % RING][port] += 1

        # Slices take every arriving flit
        arrivals = self.arrivals[slot]
        for port, flit in arrivals:
            if flit.sequence != self.expected[flit.source][port]:
                self.errors.append("order broken from tile %d to slice %d" % (flit.source, port))
            self.expected[flit.source][port] = flit.sequence + 1
            if self.measuring():
                self.delivered += 1
                self.forward_latency.append(cycle - flit.sent)
                if flit.kind == "read":
                    self.delivered_reads += 1
            if flit.kind == "read":
                self.slice_queue[port].append((cycle + settings.latency, flit))
            elif flit.last:
                ack = Flit(flit.source, port, "ack", 0, cycle)
                self.slice_queue[port].append((cycle + settings.latency, ack))
        arrivals.clear()

        # Forward input buffers; up to two credits a cycle go back to the tile
        pops = self.forward.advance()
        for port in range(PORTS):
            available = self.tile_pending[port] + pops[port]
            if settings.fault == "credit-leak" and pops[port]:
                self.pops_seen += 1
                if self.pops_seen % 500 == 0:
                    available -= 1
            returned = min(available, 2) if credit_open else 0
            self.tile_pending[port] = available - returned
            if returned:
                self.tile_due[(cycle + settings.tile_credit_delay) % RING][port] += returned

        # Tile forward registers write the input buffers
        for tile in range(PORTS):
            flit = self.forward_register[tile]
            if flit is not None:
                self.forward.write(tile, flit.dest, flit)
                self.forward_register[tile] = None

        # Tile forward select: a read word or a write flit per credit
        for tile in settings.active:
            if self.stopped or self.tile_credits[tile] == 0:
                continue
            flit = self.select(tile, cycle)
            if flit is not None:
                self.tile_credits[tile] -= 1
                self.forward_register[tile] = flit

        outstanding = max(len(rob) for rob in self.rob)
        self.outstanding_peak = max(self.outstanding_peak, outstanding)
        self.slice_queue_peak = max(self.slice_queue_peak,
                                    max(len(queue) for queue in self.slice_queue))
        self.cycle += 1

    def select(self, tile, cycle):
        share = self.settings.write_share
        write = share > 0 and (self.rng.random() < share or self.rob_free[tile] == 0)
        if write:
            if self.burst[tile] == 0:
                self.burst[tile] = 1 + self.rng.randint(1, 8)
                self.burst_dest[tile] = self.rng.randrange(PORTS)
            self.burst[tile] -= 1
            last = self.burst[tile] == 0
            if last:
                self.acks_due[tile] += 1
            return self.new_flit(tile, self.burst_dest[tile], "write", cycle, None, last)
        if self.rob_free[tile] == 0:
            return None
        self.rob_free[tile] -= 1
        record = [cycle, None]
        self.rob[tile].append(record)
        dest = self.streams[tile].take()
        return self.new_flit(tile, dest, "read", cycle, record, False)

    def new_flit(self, tile, dest, kind, cycle, record, last):
        sequence = self.sequence[tile][dest]
        self.sequence[tile][dest] += 1
        return Flit(tile, dest, kind, sequence, cycle + 1, record, last)

    # -------------------------------------------------------------------------
    # Run, drain and check
    # -------------------------------------------------------------------------

    def run(self):
        settings = self.settings
        while self.cycle < settings.warmup + settings.cycles:
            self.step()
        self.stopped = True
        limit = self.cycle + 4000
        while self.cycle < limit and not self.drained():
            self.step()
        self.check_drained()
        return self.figures()

    def drained(self):
        return (self.forward.idle() and self.response.idle() and
                not any(self.rob) and not any(self.slice_queue) and
                not any(any(row) for row in self.tile_due) and
                not any(any(row) for row in self.slice_due) and
                not any(any(row) for row in self.slice_rsp_due) and
                not any(any(row) for row in self.forward.relay_due) and
                not any(any(row) for row in self.response.relay_due) and
                not any(self.tile_pending) and not any(self.rsp_pending) and
                not any(self.arrivals) and all(flit is None for flit in self.forward_register))

    def check_drained(self):
        settings = self.settings
        checks = [
            ("tile credits", self.tile_credits, [settings.depth] * PORTS),
            ("slice forward credits", self.forward.output_credits,
             [settings.slice_credits] * PORTS),
            ("slice response credits", self.slice_rsp_credits, [self.rsp_depth] * PORTS),
            ("forward relay credits", self.forward.relay_credits,
             [settings.relay] * (2 * PORTS)),
            ("response relay credits", self.response.relay_credits,
             [settings.relay] * (2 * PORTS)),
            ("write acknowledgements", self.acks_due, [0] * PORTS),
        ]
        if not self.drained():
            self.errors.append("traffic did not drain")
        for name, got, want in checks:
            if got != want:
                self.errors.append("%s after drain %s, expected %s" % (name, got, want))

    def figures(self):
        settings = self.settings
        ports = len(settings.active)
        latency = sorted(self.forward_latency) or [0]
        trip = sorted(self.round_trip) or [0]
        return {
            "flits_per_port": self.delivered / (ports * settings.cycles),
            "reads_per_port": self.delivered_reads / (ports * settings.cycles),
            "forward_latency_mean": statistics.fmean(latency),
            "forward_latency_max": latency[-1],
            "round_trip_min": trip[0],
            "round_trip_mean": statistics.fmean(trip),
            "round_trip_p99": trip[int(0.99 * (len(trip) - 1))],
            "round_trip_max": trip[-1],
            "outstanding_peak": self.outstanding_peak,
            "slice_queue_peak": self.slice_queue_peak,
            "errors": self.errors,
        }


def simulate(values):
    return Cluster(Settings(**values)).run()


def run_all(jobs, workers):
    if workers <= 1:
        return [simulate(job) for job in jobs]
    with Pool(workers) as pool:
        return pool.map(simulate, jobs, chunksize=1)


def check_errors(results):
    errors = [error for result in results for error in result["errors"]]
    for error in sorted(set(errors)):
        print("ERROR %s" % error)
    return len(errors)


# =============================================================================
# Idle timing
# =============================================================================

def idle_read(settings_values):
    """One read from tile 0 to slice 5 on an empty cluster."""
    values = dict(settings_values, traffic="permutation", active=(0,), warmup=0,
                  cycles=1)
    cluster = Cluster(Settings(**values))
    cluster.streams[0] = FixedStream(5)
    cluster.stopped = True
    while cluster.cycle < 40:
        cluster.step()
    cluster.stopped = False
    send = cluster.cycle
    cluster.step()
    cluster.stopped = True
    record = cluster.rob[0][0]
    flit_at_slice = None
    response_at_slice = None
    while cluster.rob[0]:
        if flit_at_slice is None and cluster.slice_queue[5]:
            flit_at_slice = cluster.cycle - 1
        if response_at_slice is None and flit_at_slice is not None and not cluster.slice_queue[5]:
            response_at_slice = cluster.cycle - 1
        cluster.step()
    free = cluster.cycle
    return {
        "forward_traversal": flit_at_slice - (send + 1),
        "response_to_reorder": record[1] - response_at_slice,
        "round_trip": free - send,
    }


# =============================================================================
# Studies
# =============================================================================

def base_values(arguments):
    return {"cycles": arguments.cycles, "warmup": arguments.warmup, "seed": arguments.seed,
            "fault": arguments.fault}


def storage_flops(depth, relay):
    """Buffer flip-flops of both crossbars, header and destination bits included."""
    forward = PORTS * depth * 83 + 2 * PORTS * relay * 82
    response = PORTS * depth * 72 + 2 * PORTS * relay * 71
    return forward + response


def study_buffers(arguments):
    """Forward rate against input buffer depth and relay depth."""
    base = base_values(arguments)
    base.update(rob_depth=0, latency=8)
    depths = list(range(4, 9))
    relays = [2, 3, 4]
    columns = [("uniform", 8), ("uniform", 15), ("column", 8), ("column", 15)]
    jobs = []
    keys = []
    for relay in relays:
        for depth in depths:
            for traffic, credits in columns:
                jobs.append(dict(base, traffic=traffic, depth=depth, relay=relay,
                                 slice_credits=credits))
                keys.append((traffic, credits, depth, relay))
            jobs.append(dict(base, traffic="permutation", active=(0,), depth=depth,
                             relay=relay, cycles=2000))
            keys.append(("lone", 8, depth, relay))
    extra = [
        ("row_order_d4_r3", dict(base, traffic="row", depth=4, relay=3)),
        ("column_writes30_d4_r3", dict(base, traffic="column", depth=4, relay=3,
                                       write_share=0.3)),
        ("column_tile_loop3_d4_r3", dict(base, traffic="column", depth=4, relay=3,
                                         tile_credit_delay=3)),
        ("column_tile_loop3_d5_r3", dict(base, traffic="column", depth=5, relay=3,
                                         tile_credit_delay=3)),
        ("lone_tile_loop3_d4_r3", dict(base, traffic="permutation", active=(0,), depth=4,
                                       relay=3, tile_credit_delay=3, cycles=2000)),
        ("uniform_one_head_d4_r3", dict(base, traffic="uniform", depth=4, relay=3, heads=1)),
    ]
    results = run_all(jobs + [values for name, values in extra], arguments.workers)
    table = {key: result["flits_per_port"] for key, result in zip(keys, results)}

    print("Forward flits per port per cycle at saturation, no reorder limit, L = 8")
    print("  %2s %2s %8s %8s %8s %8s %8s %8s" % ("D", "R", "unif C8", "unif C15", "col C8",
                                                "col C15", "lone", "flops"))
    for relay in relays:
        for depth in depths:
            row = ["%.3f" % table[(traffic, credits, depth, relay)]
                   for traffic, credits in columns]
            print("  %2d %2d %8s %8s %8s %8s %8.3f %8d" % (
                depth, relay, *row, table[("lone", 8, depth, relay)],
                storage_flops(depth, relay)))
    for (traffic, credits, depth, relay), value in sorted(table.items()):
        if traffic == "lone":
            print("FIGURE lone_port_one_slice_d%d_r%d %.3f" % (depth, relay, value))
        else:
            print("FIGURE flits_per_port_%s_c%d_d%d_r%d %.3f" % (traffic, credits, depth,
                                                                relay, value))
    for (name, values), result in zip(extra, results[len(jobs):]):
        print("FIGURE flits_per_port_%s %.3f" % (name, result["flits_per_port"]))
    return check_errors(results)


def study_reorder(arguments):
    """Round trip and reorder depth against slice latency."""
    base = base_values(arguments)
    base.update(depth=arguments.depth, relay=arguments.relay)
    latencies = list(range(4, 13))
    robs = (0, 16, 24, 28)
    jobs = []
    keys = []
    for latency in latencies:
        for rob in (16, 24):
            jobs.append(dict(base, traffic="uniform", active=(0,), latency=latency,
                             rob_depth=rob, cycles=3000))
            keys.append(("lone", latency, rob))
        for traffic in ("uniform", "column"):
            for rob in robs:
                jobs.append(dict(base, traffic=traffic, latency=latency, rob_depth=rob))
                keys.append((traffic, latency, rob))
    results = run_all(jobs, arguments.workers)
    lookup = dict(zip(keys, results))

    print("Lone port with uniform slices: idle round trip and rate")
    print("  %3s %5s %8s %8s" % ("L", "idle", "ROB 16", "ROB 24"))
    for latency in latencies:
        idle = idle_read(dict(base, latency=latency))["round_trip"]
        print("  %3d %5d %8.3f %8.3f" % (latency, idle, lookup[("lone", latency, 16)]["reads_per_port"],
                                        lookup[("lone", latency, 24)]["reads_per_port"]))
        print("FIGURE round_trip_idle_l%d %d" % (latency, idle))
        for rob in (16, 24):
            print("FIGURE lone_port_reads_l%d_rob%d %.3f" % (
                latency, rob, lookup[("lone", latency, rob)]["reads_per_port"]))

    print("All ports at saturation: round trip with ROB 24 and rate by reorder depth")
    print("  %-8s %3s %6s %5s %6s %7s %7s %7s %7s" % (
        "traffic", "L", "mean", "p99", "tags", "ROB 16", "ROB 24", "ROB 28", "no lim"))
    for traffic in ("uniform", "column"):
        for latency in latencies:
            loaded = lookup[(traffic, latency, 24)]
            tags = loaded["reads_per_port"] * loaded["round_trip_mean"]
            rates = [lookup[(traffic, latency, rob)]["reads_per_port"] for rob in robs]
            print("  %-8s %3d %6.1f %5d %6.1f %7.3f %7.3f %7.3f %7.3f" % (
                traffic, latency, loaded["round_trip_mean"], loaded["round_trip_p99"], tags,
                rates[1], rates[2], rates[3], rates[0]))
            print("FIGURE round_trip_mean_%s_l%d %.1f" % (traffic, latency,
                                                          loaded["round_trip_mean"]))
            print("FIGURE round_trip_p99_%s_l%d %d" % (traffic, latency, loaded["round_trip_p99"]))
            print("FIGURE tags_in_use_%s_l%d %.1f" % (traffic, latency, tags))
            for rob, rate in zip(robs, rates):
                print("FIGURE reads_per_port_%s_l%d_rob%s %.3f" % (
                    traffic, latency, rob or "none", rate))
    return check_errors(results)


def study_workload(arguments):
    """The chosen buffers with the reorder buffer, responses and writes."""
    base = base_values(arguments)
    base.update(depth=arguments.depth, relay=arguments.relay, rob_depth=24, latency=8)
    cases = [
        ("uniform", dict(base, traffic="uniform")),
        ("column", dict(base, traffic="column")),
        ("column_writes30", dict(base, traffic="column", write_share=0.3)),
        ("uniform_l12", dict(base, traffic="uniform", latency=12)),
        ("column_l12", dict(base, traffic="column", latency=12)),
        ("column_l12_c15", dict(base, traffic="column", latency=12, slice_credits=15)),
    ]
    results = run_all([values for name, values in cases], arguments.workers)
    print("Sustained workload, D = %d, R = %d, reorder depth 24" % (arguments.depth,
                                                                  arguments.relay))
    for (name, values), result in zip(cases, results):
        print("FIGURE sustained_flits_per_port_%s %.3f" % (name, result["flits_per_port"]))
        print("FIGURE sustained_forward_latency_%s %.2f" % (name, result["forward_latency_mean"]))
        print("FIGURE sustained_slice_queue_peak_%s %d" % (name, result["slice_queue_peak"]))
    return check_errors(results)


# =============================================================================
# Self-test
# =============================================================================

def self_test(arguments):
    base = {"cycles": 3000, "warmup": 200, "seed": 5, "fault": arguments.fault,
            "depth": 4, "relay": 3, "rob_depth": 24, "latency": 8}
    failures = []

    def expect(name, got, want, tolerance=0.0):
        good = abs(got - want) <= tolerance if tolerance else got == want
        if not good:
            failures.append(name)
            print("FAIL %s: got %s, expected %s" % (name, got, want))

    # Idle cycle counts of the interface document
    idle = idle_read(base)
    expect("forward traversal", idle["forward_traversal"], 4)
    expect("response to reorder entry", idle["response_to_reorder"], 5)
    expect("round trip at L = 8", idle["round_trip"], 19)
    expect("round trip at L = 12", idle_read(dict(base, latency=12))["round_trip"], 23)

    # Rates with no contention, tile t to slice t
    cases = [
        ("permutation D4 R3", dict(base, traffic="permutation"), 1.0),
        ("permutation D4 R2", dict(base, traffic="permutation", relay=2), 2 / 3),
        ("permutation D3 R3", dict(base, traffic="permutation", depth=3), 3 / 4),
        ("permutation C7", dict(base, traffic="permutation", slice_credits=7), 7 / 8),
        ("permutation L12 ROB16", dict(base, traffic="permutation", latency=12,
                                       rob_depth=16), 16 / 23),
        ("permutation L12 ROB24", dict(base, traffic="permutation", latency=12), 1.0),
        ("uniform writes drain", dict(base, traffic="uniform", write_share=0.5), None),
    ]
    results = run_all([values for name, values, want in cases], arguments.workers)
    for (name, values, want), result in zip(cases, results):
        if want is not None:
            expect(name, round(result["flits_per_port"], 3), round(want, 3), 0.003)
        for error in result["errors"]:
            failures.append(name)
            print("FAIL %s: %s" % (name, error))

    print("FIGURE xbar_self_test_failures %d" % len(failures))
    if failures:
        print("SELF-TEST FAIL (fault %s)" % arguments.fault)
        return 1
    print("SELF-TEST PASS")
    return 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Dobrich-XBAR crossbar cycle model")
    parser.add_argument("study", nargs="?", default="all",
                        choices=("all", "buffers", "reorder", "workload", "self-test"))
    parser.add_argument("--depth", type=int, default=4, help="input buffer entries D")
    parser.add_argument("--relay", type=int, default=3, help="relay entries R")
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--fault", choices=FAULTS, default="none",
                        help="break one mechanism on purpose")
    arguments = parser.parse_args()

    if arguments.study == "self-test":
        return self_test(arguments)
    errors = 0
    if arguments.study in ("all", "buffers"):
        errors += study_buffers(arguments)
    if arguments.study in ("all", "workload"):
        errors += study_workload(arguments)
    if arguments.study in ("all", "reorder"):
        errors += study_reorder(arguments)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
