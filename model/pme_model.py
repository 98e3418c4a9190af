# ----------------------------------------------------------------------------
# pme_model.py : bit-accurate reference model of the PME force unit
# ----------------------------------------------------------------------------

import math
import os

# Cap the BLAS threads before numpy loads, because idle ones spin on every core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

MESH             = 32
TILE             = 16
TILE_POINTS      = TILE ** 3
REAL_BEATS       = 1024
SPECTRAL_BEATS   = 4096
INFLUENCE_PAIRS  = 2048

MASK32           = (1 << 32) - 1
MASK128          = (1 << 128) - 1
HALF_CELL        = 32768
SIXTH            = 10923

CONFIG_NOP       = 0
CONFIG_ORIGIN    = 1
CONFIG_SCALE     = 2
CONFIG_MODE      = 3
CONFIG_INFLUENCE = 4

MODE_SPREAD      = 0
MODE_TRANSFORM   = 1
MODE_GATHER      = 2
MODE_NOP         = 3

QUARTER_WAVE = (65536, 65220, 64277, 62714, 60547, 57798, 54491, 50660, 46341,
                41576, 36410, 30893, 25080, 19024, 12785, 6424, 0)


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return wrap(value, 32)


def wrap18(value):
    return wrap(value, 18)


def field(data, low, bits):
    return (data >> low) & ((1 << bits) - 1)


def signed_field(data, low, bits):
    return wrap(data >> low, bits)


def to_fixed(value, fraction_bits):
    return int(round(value * (1 << fraction_bits)))


# ----------------------------------------------------------------------------
# Mesh coordinates and spline weights
# ----------------------------------------------------------------------------

def mesh_coordinate(coordinate, scale):
    return ((coordinate & MASK32) * (scale & MASK32) >> 24) & MASK32


def grid_b_coordinate(u):
    return (u - HALF_CELL) & MASK32


def spline_weights(fraction):
    t = fraction
    s = 65536 - t
    t2 = (t * t) >> 16
    t3 = (t2 * t) >> 16
    s2 = (s * s) >> 16
    s3 = (s2 * s) >> 16

    weights = ((s3 * SIXTH) >> 16,
               ((3 * t3 - 6 * t2 + 262144) * SIXTH) >> 16,
               ((-3 * t3 + 3 * t2 + 3 * t + 65536) * SIXTH) >> 16,
               (t3 * SIXTH) >> 16)
    derivatives = (-(s2 >> 1),
                   (3 * t2 - 4 * t) >> 1,
                   (-3 * t2 + 2 * t + 65536) >> 1,
                   t2 >> 1)
    return tuple(wrap18(w) for w in weights), tuple(wrap18(d) for d in derivatives)


def footprint(u, origin):
    cell = (u >> 16) & 31
    local = tuple((cell - 1 + j - origin) % MESH for j in range(4))
    return local, tuple(index < TILE for index in local)


def spline_axis(coordinate, scale, origin):
    u = mesh_coordinate(coordinate, scale)
    axes = []
    for grid_u in (u, grid_b_coordinate(u)):
        local, in_tile = footprint(grid_u, origin)
        weights, derivatives = spline_weights(grid_u & 0xFFFF)
        axes.append((local, in_tile, weights, derivatives))
    return axes


def particle_axes(coordinates, scale, origin):
    per_axis = [spline_axis(c, scale, o) for c, o in zip(coordinates, origin)]
    return [[per_axis[axis][grid] for axis in range(3)] for grid in range(2)]


# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------

def point_index(x, y, z):
    return (x * TILE + y) * TILE + z


def spread_contribution(charge, weight_x, weight_y, weight_z):
    row = wrap18((weight_y * weight_z) >> 16)
    partial = wrap32((charge * row) >> 16)
    return wrap32((partial * weight_x) >> 16)


def spread_grid(grid, charge, axes):
    (lx, inx, wx, _), (ly, iny, wy, _), (lz, inz, wz, _) = axes
    for k in range(4):
        for j in range(4):
            for i in range(4):
                if inx[i] and iny[j] and inz[k]:
                    index = point_index(lx[i], ly[j], lz[k])
                    contribution = spread_contribution(charge, wx[i], wy[j], wz[k])
                    grid[index] = wrap32(grid[index] + contribution)


# ----------------------------------------------------------------------------
# K-space pass
# ----------------------------------------------------------------------------

def cos_table(p):
    p %= 64
    if p <= 16:
        return QUARTER_WAVE[p]
    if p <= 32:
        return -QUARTER_WAVE[32 - p]
    if p <= 48:
        return -QUARTER_WAVE[p - 32]
    return QUARTER_WAVE[64 - p]


def phase_factor(p):
    return cos_table(p), cos_table(p - 16)


def signed_wavenumber(origin, local):
    k = (origin + local) % MESH
    return k - MESH if k >= TILE else k


def spectral_indices(m):
    return m & 15, (m >> 4) & 15, (m >> 8) & 15


def phase_sum(origin, m):
    return sum(signed_wavenumber(o, k) for o, k in zip(origin, spectral_indices(m)))


def kspace_point(ar, ai, br, bi, influence, cosine, sine):
    pr = wrap32((br * cosine + bi * sine) >> 16)
    pi = wrap32((bi * cosine - br * sine) >> 16)
    return (wrap32((ar * influence) >> 24), wrap32((ai * influence) >> 24),
            wrap32((pr * influence) >> 24), wrap32((pi * influence) >> 24))


# ----------------------------------------------------------------------------
# Gather and force
# ----------------------------------------------------------------------------

LANE_COUNTS = (1, 2, 4)


def row_half(local_x, lanes_per_grid):
    return (local_x >> 1) & 1 if lanes_per_grid == 4 else 0


def gather_grid(grid, axes, lanes_per_grid=2):
    if lanes_per_grid not in LANE_COUNTS:
        raise ValueError(f"lanes per grid must be one of {LANE_COUNTS}, not {lanes_per_grid}")
    (lx, inx, wx, dx), (ly, iny, wy, dy), (lz, inz, wz, dz) = axes
    energy = gx = gy = gz = 0
    for k in range(4):
        for j in range(4):
            if not (iny[j] and inz[k]):
                continue
            fe = wrap18((wy[j] * wz[k]) >> 16)
            fy = wrap18((dy[j] * wz[k]) >> 16)
            fz = wrap18((wy[j] * dz[k]) >> 16)

            # At four lanes a lane holds half of each row (one value of local
            # x[1]) and shifts its own row products.
            halves = [[0, 0], [0, 0]]
            for i in range(4):
                if inx[i]:
                    phi = grid[point_index(lx[i], ly[j], lz[k])]
                    half = halves[row_half(lx[i], lanes_per_grid)]
                    half[0] += (phi * wx[i]) >> 16
                    half[1] += (phi * dx[i]) >> 16

            for s0, s1 in halves:
                s0 = wrap32(s0)
                s1 = wrap32(s1)
                energy = wrap32(energy + ((s0 * fe) >> 16))
                gx = wrap32(gx + ((s1 * fe) >> 16))
                gy = wrap32(gy + ((s0 * fy) >> 16))
                gz = wrap32(gz + ((s0 * fz) >> 16))
    return energy, gx, gy, gz


def force_values(charge, scale, accumulators_a, accumulators_b):
    average = [wrap32(a + b) >> 1 for a, b in zip(accumulators_a, accumulators_b)]
    charge_scale = wrap32((charge * scale) >> 24)
    energy = wrap32((charge * average[0]) >> 16)
    fx, fy, fz = (wrap32(-((charge_scale * g) >> 16)) for g in average[1:])
    return fx, fy, fz, energy


def pack_words(values, bits=32):
    mask = (1 << bits) - 1
    return sum((v & mask) << (bits * n) for n, v in enumerate(values))


def unpack_words(data, count, bits=32):
    return [signed_field(data, bits * n, bits) for n in range(count)]


# ----------------------------------------------------------------------------
# Grid memory and beat layouts
# ----------------------------------------------------------------------------

def bank_address(x, y, z):
    bank = ((z >> 1) & 1) << 2 | (x & 3)
    word = (x >> 2) << 6 | y << 2 | ((z >> 2) & 1) << 1 | (z & 1)
    return bank, word, z >> 3


def real_beat_points(n):
    m = n % 512
    z, y, x_base = m & 7, (m >> 3) & 15, 4 * (m >> 7)
    return [(x_base + i, y, z + 8 * h) for i in range(4) for h in range(2)]


def real_space_beats(grid_a, grid_b):
    beats = []
    for n in range(REAL_BEATS):
        grid = grid_a if n < 512 else grid_b
        beats.append(pack_words([grid[point_index(*p)] for p in real_beat_points(n)]))
    return beats


def unpack_real_space_beats(beats):
    if len(beats) != REAL_BEATS:
        raise ValueError(f"expected {REAL_BEATS} real-space beats, got {len(beats)}")
    grids = ([0] * TILE_POINTS, [0] * TILE_POINTS)
    for n, beat in enumerate(beats):
        grid = grids[0] if n < 512 else grids[1]
        for point, value in zip(real_beat_points(n), unpack_words(beat, 8)):
            grid[point_index(*point)] = value
    return grids


def pack_spectral_beat(ar, ai, br, bi):
    return pack_words((ar, ai, br, bi))


def unpack_spectral_beat(beat):
    return unpack_words(beat & MASK128, 4)


# ----------------------------------------------------------------------------
# Record and packet encoding
# ----------------------------------------------------------------------------

def particle_record(x, y, z, charge):
    return False, pack_words((x, y, z, charge))


def origin_packet(x, y, z):
    return True, CONFIG_ORIGIN | (x & 31) << 32 | (y & 31) << 40 | (z & 31) << 48


def scale_packet(scale):
    return True, CONFIG_SCALE | (scale & MASK32) << 32


def mode_packet(mode):
    return True, CONFIG_MODE | (mode & 3) << 32


def influence_packet(pair, value_even, value_odd):
    return True, (CONFIG_INFLUENCE | (pair & 0x7FF) << 4
                  | (value_even & MASK32) << 64 | (value_odd & MASK32) << 96)


def influence_packets(values):
    return [influence_packet(p, values[2 * p], values[2 * p + 1])
            for p in range(INFLUENCE_PAIRS)]


def force_fields(record):
    return unpack_words(record, 4)


# ----------------------------------------------------------------------------
# Influence function of smooth PME, order 4
# ----------------------------------------------------------------------------

def spline_modulus(k):
    theta = 2.0 * math.pi * k / MESH
    return (2.0 / 3.0 + math.cos(theta) / 3.0) ** 2


def smooth_pme_influence(origin, ewald_coefficient, box_length, coulomb_constant=1.0):
    volume = box_length ** 3
    values = []
    for m in range(SPECTRAL_BEATS):
        waves = [signed_wavenumber(o, k) for o, k in zip(origin, spectral_indices(m))]
        if not any(waves):
            values.append(0.0)
            continue
        square = sum((w / box_length) ** 2 for w in waves)
        modulus = math.prod(spline_modulus(w) for w in waves)
        values.append(coulomb_constant / (math.pi * volume)
                      * math.exp(-math.pi ** 2 * square / ewald_coefficient ** 2)
                      / square / modulus)
    return values


def quantize_influence(values):
    return [max(-(1 << 31), min(MASK32 >> 1, to_fixed(v, 24))) for v in values]


# ----------------------------------------------------------------------------
# FFT engine stand-in
# ----------------------------------------------------------------------------

def tile_axes(origin):
    return numpy.ix_(*[(o + numpy.arange(TILE)) % MESH for o in origin])


def quantize_int32(array):
    return numpy.clip(numpy.rint(array), -(1 << 31), MASK32 >> 1).astype(numpy.int64)


def block_to_points(block):
    return block.transpose(2, 1, 0).reshape(-1)


def points_to_block(values):
    return numpy.asarray(values).reshape(TILE, TILE, TILE).transpose(2, 1, 0)


def engine_spectra_all(units):
    meshes = numpy.zeros((2, MESH, MESH, MESH))
    for origin, beats in units.items():
        for grid, values in enumerate(unpack_real_space_beats(beats)):
            meshes[grid][tile_axes(origin)] = numpy.reshape(values, (TILE, TILE, TILE))
    spectra = numpy.fft.fftn(meshes, axes=(1, 2, 3))

    result = {}
    for origin in units:
        parts = []
        for grid in range(2):
            points = block_to_points(spectra[grid][tile_axes(origin)])
            parts += [quantize_int32(points.real), quantize_int32(points.imag)]
        result[origin] = [pack_spectral_beat(*(int(p[m]) for p in parts))
                          for m in range(SPECTRAL_BEATS)]
    return result


def engine_potentials_all(units):
    spectra = numpy.zeros((2, MESH, MESH, MESH), dtype=complex)
    for origin, beats in units.items():
        if len(beats) != SPECTRAL_BEATS:
            raise ValueError(f"expected {SPECTRAL_BEATS} spectral beats, got {len(beats)}")
        values = numpy.array([unpack_spectral_beat(b) for b in beats], dtype=float)
        for grid in range(2):
            points = values[:, 2 * grid] + 1j * values[:, 2 * grid + 1]
            spectra[grid][tile_axes(origin)] = points_to_block(points)

    # Unnormalized inverse, so potentials keep the spectra's scale.
    potentials = numpy.fft.ifftn(spectra, axes=(1, 2, 3)).real * MESH ** 3

    result = {}
    for origin in units:
        grids = [quantize_int32(potentials[grid][tile_axes(origin)]).reshape(-1).tolist()
                 for grid in range(2)]
        result[origin] = real_space_beats(*grids)
    return result


def engine_spectra(grid_beats, origin):
    origin = tuple(origin)
    return engine_spectra_all({origin: grid_beats})[origin]


def engine_potentials(scaled_beats, origin):
    origin = tuple(origin)
    return engine_potentials_all({origin: scaled_beats})[origin]


class StandInEngine:
    def spectra(self, grid_beats, origin):
        return engine_spectra(grid_beats, origin)

    def potentials(self, scaled_beats, origin):
        return engine_potentials(scaled_beats, origin)


# ----------------------------------------------------------------------------
# Unit model
# ----------------------------------------------------------------------------

class Transform:
    def __init__(self, grid_tx):
        self.grid_tx = grid_tx
        self.spectra_rx = None
        self.spectra_tx = None
        self.potential_rx = None


class PmeModel:
    def __init__(self, engine=None, gather_grid_b_own_weights=False, lanes_per_grid=2):
        if lanes_per_grid not in LANE_COUNTS:
            raise ValueError(f"lanes per grid must be one of {LANE_COUNTS}, not {lanes_per_grid}")
        self.engine = engine
        self.lanes_per_grid = lanes_per_grid
        self.gather_grid_b_own_weights = gather_grid_b_own_weights
        self.influence = [0] * SPECTRAL_BEATS
        self.grids = ([0] * TILE_POINTS, [0] * TILE_POINTS)
        self.records = []
        self.transforms = []
        self.force_records = []
        self.core_reset()

    @property
    def forces(self):
        return list(self.force_records)

    def core_reset(self):
        self.origin = (0, 0, 0)
        self.scale = 0
        self.mode = None
        self.staged_pair = (0, 0)
        self.open_transform = None

    def network_reset(self):
        if self.mode in (MODE_SPREAD, MODE_GATHER):
            self.mode = None

    # Records in arrival order

    def record(self, config, data):
        data &= MASK128
        if config and self.open_transform is not None:
            raise RuntimeError("configuration packet while a transform is open")
        self.records.append((bool(config), data))
        if config:
            self.configure(data)
        elif self.mode in (MODE_SPREAD, MODE_GATHER):
            self.particle(data)

    def configure(self, data):
        kind = data & 15
        if kind == CONFIG_ORIGIN:
            self.origin = (field(data, 32, 5), field(data, 40, 5), field(data, 48, 5))
        elif kind == CONFIG_SCALE:
            self.scale = field(data, 32, 32)
        elif kind == CONFIG_MODE:
            self.apply_mode(field(data, 32, 2))
        elif kind == CONFIG_INFLUENCE:
            self.influence_pair(field(data, 4, 11), signed_field(data, 64, 32),
                                signed_field(data, 96, 32))

    def apply_mode(self, mode):
        if mode == MODE_SPREAD:
            self.grids = ([0] * TILE_POINTS, [0] * TILE_POINTS)
            self.mode = MODE_SPREAD
        elif mode == MODE_TRANSFORM and self.mode is not None:
            self.mode = MODE_TRANSFORM
            self.start_transform()
        elif mode == MODE_GATHER and self.mode is not None:
            self.mode = MODE_GATHER

    def influence_pair(self, pair, value_even, value_odd):
        if pair % 2 == 0:
            self.staged_pair = (value_even, value_odd)
            return
        word = pair >> 1
        self.influence[4 * word:4 * word + 4] = [*self.staged_pair, value_even, value_odd]

    def particle(self, data):
        x, y, z = (field(data, 32 * n, 32) for n in range(3))
        charge = signed_field(data, 96, 32)
        axes_a, axes_b = particle_axes((x, y, z), self.scale, self.origin)
        if self.mode == MODE_SPREAD:
            spread_grid(self.grids[0], charge, axes_a)
            spread_grid(self.grids[1], charge, axes_b)
            return

        accumulators_a = gather_grid(self.grids[0], axes_a, self.lanes_per_grid)
        accumulators_b = gather_grid(self.grids[1],
                                     axes_b if self.gather_grid_b_own_weights else axes_a,
                                     self.lanes_per_grid)
        values = force_values(charge, self.scale, accumulators_a, accumulators_b)
        self.force_records.append(pack_words(values))

    # Transform steps

    def start_transform(self):
        self.open_transform = Transform(self.tx_grid_beats())
        if self.engine is None:
            return
        spectra = self.engine.spectra(self.open_transform.grid_tx, self.origin)
        scaled = self.kspace_beats(spectra)
        self.load_potentials(self.engine.potentials(scaled, self.origin))

    def tx_grid_beats(self):
        return real_space_beats(*self.grids)

    def kspace_beats(self, rx_beats):
        if len(rx_beats) != SPECTRAL_BEATS:
            raise ValueError(f"expected {SPECTRAL_BEATS} spectral beats, got {len(rx_beats)}")
        scaled = []
        for m, beat in enumerate(rx_beats):
            cosine, sine = phase_factor(phase_sum(self.origin, m))
            values = kspace_point(*unpack_spectral_beat(beat), self.influence[m], cosine, sine)
            scaled.append(pack_spectral_beat(*values))
        if self.open_transform is not None:
            self.open_transform.spectra_rx = [b & MASK128 for b in rx_beats]
            self.open_transform.spectra_tx = scaled
        return scaled

    def load_potentials(self, beats):
        self.grids = unpack_real_space_beats(beats)
        transform = self.open_transform
        if transform is None:
            return
        if transform.spectra_tx is None:
            raise RuntimeError("potentials loaded before the k-space pass")
        transform.potential_rx = list(beats)
        self.transforms.append(transform)
        self.open_transform = None


def run_records(records, engine=None, lanes_per_grid=2):
    model = PmeModel(engine or StandInEngine(), lanes_per_grid=lanes_per_grid)
    for config, data in records:
        model.record(config, data)
    return model


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def write_vector_file(path, generator, lines):
    with open(path, "w") as stream:
        stream.write(f"// generated by model/{generator}.py, do not edit\n")
        for line in lines:
            stream.write(line + "\n")


def write_case(directory, source, generator="gen_cases", lanes_per_grid=2):
    model = source if isinstance(source, PmeModel) else run_records(source, lanes_per_grid=lanes_per_grid)
    if model.open_transform is not None:
        raise RuntimeError("case ends inside an open transform")
    os.makedirs(directory, exist_ok=True)

    def beats(name, digits):
        return [f"{b:0{digits}x}" for t in model.transforms for b in getattr(t, name)]

    files = {
        "net_in.hex":        [f"{int(c)}{d:032x}" for c, d in model.records],
        "grid_tx.hex":       beats("grid_tx", 64),
        "spectra_rx.hex":    beats("spectra_rx", 32),
        "spectra_tx.hex":    beats("spectra_tx", 32),
        "potential_rx.hex":  beats("potential_rx", 64),
        "forces.hex":        [f"{f:032x}" for f in model.force_records],
        "counts.hex":        [f"{len(model.records):08x}", f"{len(model.transforms):08x}",
                              f"{len(model.force_records):08x}"],
    }
    for name, lines in files.items():
        write_vector_file(os.path.join(directory, name), generator, lines)
    return model
