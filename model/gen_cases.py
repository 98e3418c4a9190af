#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : writes the testbench cases from the model
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as pm

GENERATOR    = "gen_cases"
NONE         = 0xFFFFFFFF
DESIGN_LANES = 2

NAMED_BITS = {
    pm.CONFIG_ORIGIN:    0xF | 0x1F << 32 | 0x1F << 40 | 0x1F << 48,
    pm.CONFIG_SCALE:     0xF | pm.MASK32 << 32,
    pm.CONFIG_MODE:      0xF | 0x3 << 32,
    pm.CONFIG_INFLUENCE: 0xF | 0x7FF << 4 | pm.MASK32 << 64 | pm.MASK32 << 96,
}


# ----------------------------------------------------------------------------
# Lane schedule, two lanes per grid
# ----------------------------------------------------------------------------

def lane_accesses(axes, lane):
    """(cycle, bank, word, in tile) of one lane's spread accesses to its grid."""
    (lx, inx, _, _), (ly, iny, _, _), (lz, inz, _, _) = axes
    rows = [(y, z) for z in range(4) if (lz[z] >> 1) & 1 == lane for y in range(4)]
    accesses = []
    for row, (y, z) in enumerate(rows):
        for cycle in range(4):
            x = next(i for i in range(4) if lx[i] & 3 == cycle)
            bank, word, _ = pm.bank_address(lx[x] & 15, ly[y] & 15, lz[z] & 15)
            accesses.append((4 * row + cycle, bank, word, inx[x] and iny[y] and inz[z]))
    return accesses


def window_events(first, second):
    """Forwarding and masked matches between the last row of one particle and
    the first row of the next, over both grids and both lanes."""
    forwarded = masked = 0
    for grid in range(2):
        for lane in range(2):
            earlier = lane_accesses(first[grid], lane)[-4:]
            later = lane_accesses(second[grid], lane)[:4]
            for (_, bank, word, write), (_, bank2, word2, used) in zip(earlier, later):
                if bank == bank2 and word == word2 and used:
                    if write:
                        forwarded += 1
                    else:
                        masked += 1
    return forwarded, masked


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.random = random.Random(seed)
        self.model = pm.PmeModel(pm.StandInEngine(), lanes_per_grid=lanes)
        self.steps = []
        self.step = None
        self.origin = (0, 0, 0)
        self.scale = 1 << 24
        self.notes = []

    # Records

    @property
    def index(self):
        return len(self.model.records)

    def send(self, packet):
        config, data = packet
        if config:
            # fill the bits that the packet does not name
            kind = data & 15
            named = NAMED_BITS.get(kind, 0xF)
            data |= self.random.getrandbits(128) & ~named & pm.MASK128
        self.model.record(config, data)

    def config(self, kind, bits=0):
        self.send((True, kind | bits))

    def set_origin(self, origin):
        self.origin = tuple(origin)
        self.send(pm.origin_packet(*origin))

    def set_scale(self, scale):
        self.scale = scale
        self.send(pm.scale_packet(scale))

    def mode(self, mode):
        if self.step is not None:
            key = {pm.MODE_SPREAD: "clear", pm.MODE_TRANSFORM: "transform",
                   pm.MODE_GATHER: "gather"}.get(mode)
            if key and self.step[key] == NONE:
                self.step[key] = self.index
                if mode == pm.MODE_TRANSFORM:
                    self.step["transform_number"] = len(self.model.transforms)
        self.send(pm.mode_packet(mode))

    def influence(self, values):
        for packet in pm.influence_packets(values):
            self.send(packet)

    def particles(self, particles):
        for particle in particles:
            self.send(pm.particle_record(*particle))

    def discarded(self, packet):
        """A record that the bench times against a reset, so the block must
        discard it. It is sent, but the model does not apply it."""
        config, data = packet
        self.model.records.append((bool(config), data & pm.MASK128))

    # Steps

    def begin_step(self):
        self.step = {"first": self.index, "clear": NONE, "transform": NONE, "gather": NONE,
                     "force_first": len(self.model.force_records), "transform_number": NONE}

    def end_step(self):
        self.step["end"] = self.index
        self.step["force_count"] = len(self.model.force_records) - self.step["force_first"]
        self.steps.append(self.step)
        self.step = None

    def core_reset(self):
        self.model.core_reset()

    def network_reset(self):
        self.model.mode = None

    # Particles

    def coordinate(self, cells):
        """Coordinate whose mesh position is at or just above cells, with
        random whole turns of the mesh added to exercise the high bits."""
        target = int(round(cells * 65536)) % (pm.MESH << 16)
        turns = self.random.randrange(0, 64)
        while True:
            wanted = target + (turns * pm.MESH << 16)
            value = -(-(wanted << 24) // self.scale)
            if value <= pm.MASK32:
                break
            turns //= 2
        return value

    def particle(self, cells, charge=None):
        if charge is None:
            charge = self.random.randint(-4 << 16, 4 << 16)
        x, y, z = (self.coordinate(c) for c in cells)
        return x, y, z, charge

    def local_particle(self, low=-2.0, high=18.0, charge=None):
        cells = [(o + self.random.uniform(low, high)) % pm.MESH for o in self.origin]
        return self.particle(cells, charge)

    def axes(self, particle):
        return pm.particle_axes(particle[:3], self.scale, self.origin)

    def table(self, kind="random"):
        if kind == "random":
            # magnitudes spread over the whole word
            return [self.random.randint(-(1 << bits), (1 << bits) - 1)
                    for bits in (self.random.randrange(8, 32) for _ in range(pm.SPECTRAL_BEATS))]
        box = pm.MESH * (1 << 24) / self.scale
        values = pm.smooth_pme_influence(self.origin, 0.35, box)
        peak = max(abs(v) for v in values) or 1.0
        return [pm.to_fixed(64.0 * v / peak, 24) + self.random.randint(-255, 255)
                for v in values]

    # Output

    def write(self, root):
        directory = os.path.join(root, self.name)
        pm.write_case(directory, self.model, generator=GENERATOR)
        lines = [" ".join(f"{step[key] & 0xFFFFFFFF:08x}" for key in
                          ("first", "clear", "transform", "gather", "end",
                           "force_first", "force_count", "transform_number"))
                 for step in self.steps]
        legend = "// first, clear, transform, gather, end record; first force, forces; transform"
        pm.write_vector_file(os.path.join(directory, "steps.hex"), GENERATOR, [legend] + lines)
        summary = (f"{self.name}: {self.index} records, {len(self.model.transforms)} transforms, "
                   f"{len(self.model.force_records)} forces, {len(self.steps)} steps")
        print("; ".join([summary] + self.notes))


def random_scale(rng):
    return int(rng.uniform(0.8, 1.6) * (1 << 24))


def preamble(case, origin, table="random"):
    case.begin_step()
    case.set_origin(origin)
    case.set_scale(random_scale(case.random))
    case.influence(case.table(table))
    case.end_step()


def time_step(case, spread, gather=None):
    """Origin, scale, clear and spread, transform, gather: one full step."""
    case.begin_step()
    case.set_origin(case.origin)
    case.set_scale(case.scale)
    case.mode(pm.MODE_SPREAD)
    case.particles(spread)
    case.mode(pm.MODE_TRANSFORM)
    case.mode(pm.MODE_GATHER)
    case.particles(spread if gather is None else gather)
    case.end_step()


def direct_step(case, particles, scale=False):
    """Clear and spread, then gather on the charge grids, with no transform
    and no origin packet."""
    case.begin_step()
    if scale:
        case.set_scale(case.scale)
    case.mode(pm.MODE_SPREAD)
    case.particles(particles)
    case.mode(pm.MODE_GATHER)
    case.particles(particles)
    case.end_step()


def spread_step(case, spread):
    """A step that a reset cuts during its spread, so it ends there."""
    case.begin_step()
    case.set_origin(case.origin)
    case.set_scale(case.scale)
    case.mode(pm.MODE_SPREAD)
    case.particles(spread)
    case.end_step()


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload(root, lanes):
    case = Case("workload", 101, lanes)
    preamble(case, (16, 0, 16), table="smooth")
    particles = [case.local_particle() for _ in range(640)]
    time_step(case, particles)
    case.write(root)


def forwarding(root, lanes):
    """Chains of particles whose last row and the next first row share a word."""
    case = Case("forwarding", 202, lanes)
    preamble(case, (0, 16, 8))

    def inside(particle):
        return all(1 <= ((pm.mesh_coordinate(c, case.scale) >> 16) - o) % pm.MESH <= 13
                   for c, o in zip(particle[:3], case.origin))

    def follower(last):
        cells = [(pm.mesh_coordinate(c, case.scale) >> 16) + case.random.random() for c in last[:3]]
        # the next footprint starts on the last y row of this one
        return case.particle([cells[0] + case.random.choice((0, 0, 1, -1, 4)),
                              cells[1] + 3,
                              cells[2] + case.random.choice((1, 2, 3, 4, 8, 9, -1))])

    chain = []
    events = 0
    while len(chain) < 48:
        found = None
        if chain:
            for _ in range(200):
                candidate = follower(chain[-1])
                forwarded = window_events(case.axes(chain[-1]), case.axes(candidate))[0]
                if inside(candidate) and forwarded:
                    found = candidate
                    events += forwarded
                    break
        chain.append(found or case.local_particle(1.0, 12.0))
    time_step(case, chain, chain[:8])
    case.notes.append(f"{events} forwarded accesses")
    case.write(root)


def tile_edge(root, lanes):
    """Footprints across and outside the tile, and masked rows matching the
    next particle's first row."""
    case = Case("tile_edge", 303, lanes)
    preamble(case, (24, 8, 30))
    total_masked = total_forwarded = 0
    for origin in ((24, 8, 30), (3, 17, 0)):
        case.origin = origin
        particles = []
        while len(particles) < 40:
            kind = len(particles) % 4
            if kind == 3:
                # a particle whose last row is off the tile, then a matching first row
                first = case.local_particle(12.0, 17.0)
                second = case.local_particle(-2.0, 3.0)
                forwarded, masked = window_events(case.axes(first), case.axes(second))
                if not masked:
                    continue
                total_masked += masked
                particles += [first, second]
            elif kind == 2:
                particles.append(case.local_particle(-16.0, 0.0))
            elif kind == 1:
                charge = case.random.randint(-(1 << 31), (1 << 31) - 1)
                particles.append(case.local_particle(-3.0, 19.0, charge))
            else:
                particles.append(case.local_particle(-3.0, 19.0))
        for first, second in zip(particles, particles[1:]):
            total_forwarded += window_events(case.axes(first), case.axes(second))[0]
        time_step(case, particles)
    case.notes.append(f"{total_masked} masked matches, {total_forwarded} forwarded accesses")
    case.write(root)


def backpressure(root, lanes):
    case = Case("backpressure", 404, lanes)
    preamble(case, (8, 24, 0))
    particles = [case.local_particle() for _ in range(96)]
    time_step(case, particles)
    case.write(root)


def ordering(root, lanes):
    case = Case("ordering", 505, lanes)
    preamble(case, (16, 16, 16))
    first = [case.local_particle() for _ in range(24)]
    second = [case.local_particle() for _ in range(24)]

    # first step: a particle before any mode, no-op and reserved packets, a
    # particle after the transform, influence during the k-space pass
    case.begin_step()
    case.particles([case.local_particle()])
    case.set_origin(case.origin)
    case.set_scale(case.scale)
    case.mode(pm.MODE_SPREAD)
    case.particles(first[:12])
    case.mode(pm.MODE_NOP)
    case.config(pm.CONFIG_NOP)
    case.config(case.random.randrange(5, 16))
    case.particles(first[12:])
    case.mode(pm.MODE_TRANSFORM)
    case.particles([case.local_particle()])
    pair = case.random.randrange(0, pm.INFLUENCE_PAIRS, 2)
    for p in (pair, pair + 1):
        case.send(pm.influence_packet(p, case.random.getrandbits(32), case.random.getrandbits(32)))
    case.mode(pm.MODE_GATHER)
    case.particles(first)
    case.end_step()

    # second step: clear right behind the last gather particle, gather right
    # behind the transform
    case.begin_step()
    case.mode(pm.MODE_SPREAD)
    case.particles(second)
    case.mode(pm.MODE_TRANSFORM)
    case.mode(pm.MODE_GATHER)
    case.particles(second)
    case.end_step()
    case.notes.append(f"influence pair {pair} rewritten during the k-space pass")
    case.write(root)


def core_reset(root, lanes):
    case = Case("core_reset", 606, lanes)
    preamble(case, (0, 0, 0))
    case.core_reset()
    # sent during an idle core reset, starting with a lone odd influence
    # packet that must find the staging register cleared
    case.begin_step()
    case.send(pm.influence_packet(2 * case.random.randrange(1024) + 1,
                                  case.random.getrandbits(32), case.random.getrandbits(32)))
    case.end_step()
    time_step(case, [case.local_particle() for _ in range(16)])
    case.core_reset()
    time_step(case, [case.local_particle() for _ in range(16)])
    spread_step(case, [case.local_particle() for _ in range(100)])
    case.core_reset()
    time_step(case, [case.local_particle() for _ in range(16)])
    case.write(root)


def core_reset_transfer(root, lanes):
    """Core resets in the send, the k-space pass, the receive and the gather."""
    case = Case("core_reset_transfer", 707, lanes)
    preamble(case, (16, 8, 0))
    for cut in (12, 12, 12, 40):
        time_step(case, [case.local_particle() for _ in range(cut)])
        case.core_reset()
        time_step(case, [case.local_particle() for _ in range(12)])
    case.write(root)


def net_reset(root, lanes):
    case = Case("net_reset", 808, lanes)
    preamble(case, (8, 0, 24))
    case.network_reset()
    time_step(case, [case.local_particle() for _ in range(12)])
    spread_step(case, [case.local_particle() for _ in range(100)])
    case.network_reset()
    time_step(case, [case.local_particle() for _ in range(12)])
    time_step(case, [case.local_particle() for _ in range(40)])
    case.network_reset()
    time_step(case, [case.local_particle() for _ in range(12)])
    # cut in the k-space pass, which completes unchanged
    time_step(case, [case.local_particle() for _ in range(12)])
    case.network_reset()
    time_step(case, [case.local_particle() for _ in range(12)])
    case.write(root)


def both_resets(root, lanes):
    case = Case("both_resets", 909, lanes)
    preamble(case, (24, 24, 8))
    time_step(case, [case.local_particle() for _ in range(40)])
    case.core_reset()
    spread_step(case, [case.local_particle() for _ in range(100)])
    case.core_reset()
    time_step(case, [case.local_particle() for _ in range(12)])
    case.core_reset()
    time_step(case, [case.local_particle() for _ in range(12)])
    case.write(root)


def sweep(root, lanes, resets):
    """Short steps, each cut by a network reset except the last, alternately
    during the spread and during the gather."""
    case = Case("sweep", 1010, lanes)
    preamble(case, (0, 24, 16))
    for number in range(resets + 1):
        if number:
            case.network_reset()
        if number == resets:
            time_step(case, [case.local_particle() for _ in range(8)])
        elif number % 2 == 0:
            spread_step(case, [case.local_particle() for _ in range(24)])
        else:
            time_step(case, [case.local_particle() for _ in range(8)],
                      [case.local_particle() for _ in range(24)])
    case.write(root)


def reset_bounds(root, lanes, network_trials):
    """Origin packets that a reset must discard, each followed by a step
    that sends no origin, so an origin applied by mistake moves its forces.
    The network trials come first, then two trials with both resets."""
    case = Case("reset_bounds", 1212, lanes)
    case.begin_step()
    case.set_origin((8, 16, 24))
    case.set_scale(random_scale(case.random))
    case.end_step()
    direct_step(case, [case.local_particle() for _ in range(4)])

    def trial(first_mode, core):
        packet = pm.origin_packet(*((o + 16) % pm.MESH for o in case.origin))
        case.begin_step()
        if first_mode:
            case.mode(pm.MODE_SPREAD)
        wrong = copy.deepcopy(case.model)
        case.discarded(packet)
        case.end_step()
        if core:
            case.core_reset()
            case.origin = (0, 0, 0)
        case.network_reset()
        direct_step(case, [case.local_particle() for _ in range(4)], scale=core)

        # the same records with the packet applied after the resets must
        # give other forces
        step = case.steps[-1]
        if core:
            wrong.core_reset()
        wrong.mode = None
        wrong.record(*packet)
        for record in case.model.records[step["first"]:step["end"]]:
            wrong.record(*record)
        if wrong.force_records == case.model.force_records:
            raise RuntimeError(f"{case.name}: a discarded origin would not change the forces")

    for _ in range(network_trials):
        trial(False, False)
    for _ in range(2):
        trial(True, True)
    case.write(root)


def short(root, lanes):
    case = Case("short", 1111, lanes)
    preamble(case, (16, 16, 0))
    time_step(case, [case.local_particle() for _ in range(12)])
    case.write(root)


CASES = {
    "workload": workload,
    "forwarding": forwarding,
    "tile_edge": tile_edge,
    "backpressure": backpressure,
    "ordering": ordering,
    "core_reset": core_reset,
    "core_reset_transfer": core_reset_transfer,
    "net_reset": net_reset,
    "both_resets": both_resets,
    "sweep": lambda root, lanes: sweep(root, lanes, 12),
    "reset_bounds": lambda root, lanes: reset_bounds(root, lanes, 8),
    "short": short,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, choices=pm.LANE_COUNTS, default=DESIGN_LANES,
                        help="lanes per grid of the design under test")
    parser.add_argument("cases", nargs="*", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for name in arguments.cases or CASES:
        CASES[name](os.path.normpath(arguments.out), arguments.lanes)


if __name__ == "__main__":
    main()
