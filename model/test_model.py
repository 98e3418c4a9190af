#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : checks of the PME reference model
# ----------------------------------------------------------------------------

import contextlib
import filecmp
import io
import math
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pme_model as pm

import numpy

# ----------------------------------------------------------------------------
# Test system for the Ewald comparison
# ----------------------------------------------------------------------------

BOX_LENGTH         = 3.2
CELLS_PER_LENGTH   = 10.0
EWALD_COEFFICIENT  = 3.0
COULOMB_CONSTANT   = 138.935458
FORCE_TOLERANCE    = 4e-3
ENERGY_TOLERANCE   = 1e-2
EWALD_ORDER        = 20

TESTS = []


def check(function):
    TESTS.append(function)
    return function


def float_spline(t):
    weights = [(1 - t) ** 3 / 6, (3 * t ** 3 - 6 * t ** 2 + 4) / 6,
               (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6, t ** 3 / 6]
    derivatives = [-(1 - t) ** 2 / 2, (3 * t ** 2 - 4 * t) / 2,
                   (-3 * t ** 2 + 2 * t + 1) / 2, t ** 2 / 2]
    return weights, derivatives


def random_grid(rng):
    return [rng.randrange(-(1 << 31), 1 << 31) for _ in range(pm.TILE_POINTS)]


# ----------------------------------------------------------------------------
# Formulas
# ----------------------------------------------------------------------------

@check
def mesh_coordinate_matches_float():
    rng = random.Random(1)
    worst = 0
    for _ in range(2000):
        position = rng.uniform(0.0, 40.0)
        cells = rng.uniform(0.5, 20.0)
        c, s = pm.to_fixed(position, 16), pm.to_fixed(cells, 24)
        u = pm.mesh_coordinate(c, s)
        exact = (c / 65536.0) * (s / 2.0 ** 24) * 65536.0 % 2.0 ** 32
        worst = max(worst, abs(u - exact))
        ub = pm.grid_b_coordinate(u)
        assert (ub - (u - 32768)) % (1 << 32) == 0
    assert worst <= 1.0, f"mesh coordinate off by {worst} LSB"
    assert pm.mesh_coordinate(0xFFFFFFFF, 0xFFFFFFFF) == ((0xFFFFFFFF ** 2) >> 24) & pm.MASK32
    print(f"    worst mesh coordinate error {worst:.3f} LSB")


@check
def spline_weights_match_float():
    worst_weight = worst_derivative = worst_sum = worst_slope = 0
    for t in range(65536):
        weights, derivatives = pm.spline_weights(t)
        float_weights, float_derivatives = float_spline(t / 65536.0)
        for w, f in zip(weights, float_weights):
            worst_weight = max(worst_weight, abs(w - f * 65536))
        for d, f in zip(derivatives, float_derivatives):
            worst_derivative = max(worst_derivative, abs(d - f * 65536))
        worst_sum = max(worst_sum, abs(sum(weights) - 65536))
        worst_slope = max(worst_slope, abs(sum(derivatives)))
        assert all(-(1 << 17) <= v < (1 << 17) for v in weights + derivatives)
    print(f"    worst weight {worst_weight:.2f} LSB, derivative {worst_derivative:.2f} LSB, "
          f"weight sum {worst_sum} LSB, derivative sum {worst_slope} LSB")
    assert worst_weight <= 3 and worst_derivative <= 2
    assert worst_sum <= 4, "weights do not sum to one"
    assert worst_slope <= 2, "derivatives do not sum to zero"


@check
def spline_weights_exact_values():
    assert pm.spline_weights(0) == ((10923, 43692, 10923, 0), (-32768, 0, 32768, 0))
    assert pm.spline_weights(32768) == ((1365, 31403, 31403, 1365), (-8192, -40960, 40960, 8192))
    assert pm.spline_weights(65535)[0][3] == 10922


@check
def footprint_matches_float():
    rng = random.Random(2)
    for _ in range(3000):
        u = rng.randrange(1 << 32)
        origin = rng.randrange(32)
        local, in_tile = pm.footprint(u, origin)
        first = math.floor(u / 65536.0) - 1
        for j in range(4):
            point = (first + j) % 32
            offset = (point - origin) % 32
            assert local[j] == offset
            assert in_tile[j] == (offset < 16)


@check
def phase_table_matches_cos_sin():
    for p in range(17):
        assert pm.QUARTER_WAVE[p] == round(65536 * math.cos(math.pi * p / 32))
    for p in range(-48, 46):
        cosine, sine = pm.phase_factor(p)
        assert cosine == round(65536 * math.cos(math.pi * p / 32)), p
        assert sine == round(65536 * math.sin(math.pi * p / 32)), p
        assert -(1 << 17) <= cosine < (1 << 17) and -(1 << 17) <= sine < (1 << 17)


@check
def phase_sum_uses_signed_wavenumbers():
    assert pm.phase_sum((0, 0, 0), 0) == 0
    assert pm.phase_sum((16, 16, 16), 0) == -48
    assert pm.phase_sum((0, 0, 0), 15 | 15 << 4 | 15 << 8) == 45
    assert pm.phase_sum((16, 0, 0), 15) == -1
    assert pm.phase_sum((20, 0, 0), 12) == 0


@check
def kspace_point_matches_complex():
    rng = random.Random(3)
    worst = 0
    for _ in range(3000):
        ar, ai, br, bi = (rng.randrange(-(1 << 28), 1 << 28) for _ in range(4))
        influence = rng.randrange(-(1 << 31), 1 << 31)
        p = rng.randrange(-48, 46)
        cosine, sine = pm.phase_factor(p)
        result = pm.kspace_point(ar, ai, br, bi, influence, cosine, sine)
        g = influence / 2.0 ** 24
        turned = complex(br, bi) * complex(cosine, -sine) / 65536.0
        expected = [ar * g, ai * g, turned.real * g, turned.imag * g]
        for value, reference in zip(result, expected):
            if abs(reference) < 2 ** 30:
                worst = max(worst, abs(value - reference) / max(1.0, abs(g)))
    print(f"    worst k-space error {worst:.2f} LSB per unit influence")
    assert worst <= 2.0


@check
def kspace_point_wraps():
    big = (1 << 31) - 1
    result = pm.kspace_point(big, big, 0, 0, big, 65536, 0)
    assert result[0] == pm.wrap32((big * big) >> 24)


@check
def spread_contribution_matches_float():
    rng = random.Random(4)
    worst = 0
    for _ in range(5000):
        charge = rng.randrange(-(1 << 17), 1 << 17)
        weights = [rng.choice(pm.spline_weights(rng.randrange(65536))[0]) for _ in range(3)]
        value = pm.spread_contribution(charge, *weights)
        reference = charge * weights[0] * weights[1] * weights[2] / 2.0 ** 48
        worst = max(worst, abs(value - reference))
    print(f"    worst spread error {worst:.2f} LSB")
    assert worst <= 3.0


@check
def gather_matches_float_on_smooth_potential():
    phi = [0] * pm.TILE_POINTS
    for x in range(16):
        for y in range(16):
            for z in range(16):
                phi[pm.point_index(x, y, z)] = pm.to_fixed(
                    math.sin(0.3 * x) + 0.5 * math.cos(0.2 * y) + 0.25 * z, 20)
    rng = random.Random(5)
    worst = 0
    for _ in range(200):
        coordinates = [rng.randrange(3 << 16, 12 << 16) for _ in range(3)]
        axes = pm.particle_axes(coordinates, 1 << 24, (0, 0, 0))[0]
        energy, gx, gy, gz = pm.gather_grid(phi, axes)
        x, y, z = (c / 65536.0 for c in coordinates)
        reference = [math.sin(0.3 * x) + 0.5 * math.cos(0.2 * y) + 0.25 * z,
                     0.3 * math.cos(0.3 * x), -0.1 * math.sin(0.2 * y), 0.25]
        for value, expected in zip((energy, gx, gy, gz), reference):
            worst = max(worst, abs(value / 2.0 ** 20 - expected))
    print(f"    worst gather error {worst:.2e} on a unit-size potential")
    assert worst < 2e-2


@check
def gather_skips_off_tile_points():
    phi = [1 << 20] * pm.TILE_POINTS
    inside = pm.particle_axes([8 << 16] * 3, 1 << 24, (0, 0, 0))[0]
    edge = pm.particle_axes([(15 << 16) + 0x8000, 8 << 16, 8 << 16], 1 << 24, (0, 0, 0))[0]
    outside = pm.particle_axes([24 << 16] * 3, 1 << 24, (0, 0, 0))[0]
    full = pm.gather_grid(phi, inside)[0]
    part = pm.gather_grid(phi, edge)[0]
    assert abs(full - (1 << 20)) < 64
    assert 0 < part < full
    assert pm.gather_grid(phi, outside) == (0, 0, 0, 0)


@check
def force_values_average_and_sign():
    charge, scale = 1 << 16, 2 << 24
    fx, fy, fz, energy = pm.force_values(charge, scale, (1000, 400, -400, 0), (3000, 800, -800, 0))
    assert energy == 2000
    assert (fx, fy, fz) == (-1200, 1200, 0)
    wrapped = pm.force_values(1 << 16, 1 << 24, ((1 << 31) - 1, 0, 0, 0), (1, 0, 0, 0))
    assert wrapped[3] == -(1 << 30)


# ----------------------------------------------------------------------------
# Lane counts
# ----------------------------------------------------------------------------

def lane_rows(axes, lanes, lane):
    """(j, k, points i) of each row of one lane, in the lane schedule's order."""
    (lx, _, _, _), _, (lz, _, _, _) = axes
    z_values = range(4)
    if lanes > 1:
        z_bit = lane if lanes == 2 else lane >> 1
        z_values = [k for k in range(4) if (lz[k] >> 1) & 1 == z_bit]
    cycles = [2 * (lane & 1) + c for c in range(2)] if lanes == 4 else range(4)
    points = [i for c in cycles for i in range(4) if lx[i] & 3 == c]
    return [(j, k, points) for k in z_values for j in range(4)]


def lane_gather(grid, axes, lanes):
    """Gather summed lane by lane, as the lanes and the force unit form it."""
    (lx, inx, wx, dx), (ly, iny, wy, dy), (lz, inz, wz, dz) = axes
    totals = [0, 0, 0, 0]
    for lane in range(lanes):
        accumulators = [0, 0, 0, 0]
        for j, k, points in lane_rows(axes, lanes, lane):
            s0 = s1 = 0
            for i in points:
                if inx[i] and iny[j] and inz[k]:
                    phi = grid[pm.point_index(lx[i], ly[j], lz[k])]
                    s0 = pm.wrap32(s0 + pm.wrap32((phi * wx[i]) >> 16))
                    s1 = pm.wrap32(s1 + pm.wrap32((phi * dx[i]) >> 16))
            fe = pm.wrap18((wy[j] * wz[k]) >> 16)
            fy = pm.wrap18((dy[j] * wz[k]) >> 16)
            fz = pm.wrap18((wy[j] * dz[k]) >> 16)
            products = (s0 * fe, s1 * fe, s0 * fy, s0 * fz)
            accumulators = [pm.wrap32(a + (p >> 16)) for a, p in zip(accumulators, products)]
        totals = [pm.wrap32(t + a) for t, a in zip(totals, accumulators)]
    return tuple(totals)


def random_axes(rng):
    coordinates = [rng.randrange(1 << 32) for _ in range(3)]
    origin = [rng.randrange(32) for _ in range(3)]
    return pm.particle_axes(coordinates, rng.randrange(1 << 23, 1 << 25), origin)[0]


@check
def lane_schedule_visits_every_point_once():
    rng = random.Random(11)
    for _ in range(200):
        axes = random_axes(rng)
        lx, lz = axes[0][0], axes[2][0]
        for lanes in pm.LANE_COUNTS:
            visited = [(i, j, k) for lane in range(lanes)
                       for j, k, points in lane_rows(axes, lanes, lane) for i in points]
            assert sorted(visited) == [(i, j, k) for i in range(4) for j in range(4) for k in range(4)]
            for lane in range(lanes):
                for j, k, points in lane_rows(axes, lanes, lane):
                    assert len(points) == (2 if lanes == 4 else 4)
                    if lanes == 2:
                        assert (lz[k] >> 1) & 1 == lane
                    if lanes == 4:
                        assert (lz[k] >> 1) & 1 == lane >> 1
                        assert all((lx[i] >> 1) & 1 == lane & 1 for i in points)


@check
def gather_follows_lane_schedule():
    rng = random.Random(12)
    for lanes in pm.LANE_COUNTS:
        for number in range(300):
            axes = random_axes(rng)
            # full-range potentials make the sums wrap, small ones do not
            bits = 31 if number % 2 else 24
            grid = [rng.randrange(-(1 << bits), 1 << bits) for _ in range(pm.TILE_POINTS)]
            assert pm.gather_grid(grid, axes, lanes) == lane_gather(grid, axes, lanes), (lanes, number)


@check
def four_lanes_round_each_half_row():
    rng = random.Random(13)
    differing = 0
    worst = 0
    for _ in range(300):
        axes = random_axes(rng)
        grid = [rng.randrange(-(1 << 24), 1 << 24) for _ in range(pm.TILE_POINTS)]
        one, two, four = (pm.gather_grid(grid, axes, lanes) for lanes in pm.LANE_COUNTS)
        assert one == two
        rows = sum(axes[1][1][j] and axes[2][1][k] for j in range(4) for k in range(4))
        # two floored halves fall at most one LSB below the floored whole row
        for whole, halves in zip(two, four):
            assert 0 <= whole - halves <= rows
            worst = max(worst, whole - halves)
        differing += two != four
    print(f"    four lanes differ from two on {differing} of 300 particles, by at most {worst} LSB")
    assert differing > 0


@check
def lane_count_is_checked():
    for lanes in (0, 3, 8):
        for build in (lambda: pm.PmeModel(lanes_per_grid=lanes),
                      lambda: pm.gather_grid([0] * pm.TILE_POINTS, random_axes(random.Random(1)), lanes)):
            try:
                build()
            except ValueError:
                continue
            raise AssertionError(f"{lanes} lanes per grid accepted")


# ----------------------------------------------------------------------------
# Bank map and beat layouts
# ----------------------------------------------------------------------------

@check
def bank_map_is_one_to_one():
    seen = set()
    for x in range(16):
        for y in range(16):
            for z in range(16):
                bank, word, half = pm.bank_address(x, y, z)
                assert 0 <= bank < 8 and 0 <= word < 256 and half in (0, 1)
                seen.add((bank, word, half))
    assert len(seen) == pm.TILE_POINTS


@check
def footprint_never_holds_both_halves():
    for start_x in range(32):
        for start_z in range(32):
            for start_y in (0, 5, 14, 30):
                words = {}
                for i in range(4):
                    for j in range(4):
                        for k in range(4):
                            x, y, z = ((s + n) % 32 for s, n in
                                       ((start_x, i), (start_y, j), (start_z, k)))
                            if max(x, y, z) >= 16:
                                continue
                            bank, word, half = pm.bank_address(x, y, z)
                            words.setdefault((bank, word), set()).add(half)
                assert all(len(h) == 1 for h in words.values()), (start_x, start_y, start_z)


@check
def real_space_beats_round_trip():
    rng = random.Random(6)
    grid_a, grid_b = random_grid(rng), random_grid(rng)
    beats = pm.real_space_beats(grid_a, grid_b)
    assert len(beats) == 1024 and all(0 <= b < 1 << 256 for b in beats)
    assert pm.unpack_real_space_beats(beats) == (grid_a, grid_b)

    for n in (0, 1, 77, 511, 512, 700, 1023):
        m = n % 512
        grid = grid_a if n < 512 else grid_b
        banks = set()
        for i in range(4):
            for h in range(2):
                x, y, z = 4 * (m >> 7) + i, (m >> 3) & 15, (m & 7) + 8 * h
                assert pm.signed_field(beats[n], 64 * i + 32 * h, 32) == grid[pm.point_index(x, y, z)]
                bank, word, half = pm.bank_address(x, y, z)
                assert half == h
                banks.add((bank, word))
        assert len({b for b, _ in banks}) == 4


@check
def spectral_beats_round_trip():
    rng = random.Random(7)
    for _ in range(500):
        values = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(4)]
        beat = pm.pack_spectral_beat(*values)
        assert 0 <= beat < 1 << 128
        assert pm.unpack_spectral_beat(beat) == values
        assert pm.unpack_spectral_beat(beat | rng.randrange(1 << 128) << 128) == values
        assert beat & pm.MASK32 == values[0] & pm.MASK32
        assert beat >> 96 == values[3] & pm.MASK32
    assert pm.spectral_indices(0x5A3) == (3, 10, 5)


# ----------------------------------------------------------------------------
# Records, admission and reset
# ----------------------------------------------------------------------------

@check
def influence_pair_rule():
    model = pm.PmeModel()
    model.record(*pm.influence_packet(1, 11, 12))
    assert model.influence[0:4] == [0, 0, 11, 12]
    model.record(*pm.influence_packet(4, -5, 6))
    assert model.influence[8:12] == [0] * 4
    model.record(*pm.influence_packet(5, 7, -8))
    assert model.influence[8:12] == [-5, 6, 7, -8]

    model.record(*pm.influence_packet(10, 21, 22))
    model.record(*pm.influence_packet(2047, 31, 32))
    assert model.influence[4092:4096] == [21, 22, 31, 32]
    assert model.influence[20:24] == [0] * 4

    model.record(*pm.influence_packet(12, 41, 42))
    model.core_reset()
    model.record(*pm.influence_packet(13, 43, 44))
    assert model.influence[24:28] == [0, 0, 43, 44]
    assert model.influence[8:12] == [-5, 6, 7, -8]

    model.record(True, pm.CONFIG_INFLUENCE | 3 << 4 | 1 << 15 | 0xFFFF << 16 | 0x51 << 64 | 0x52 << 96)
    assert model.influence[4:8] == [0, 0, 0x51, 0x52]


def spread_model():
    model = pm.PmeModel(pm.StandInEngine())
    model.record(*pm.scale_packet(1 << 24))
    model.record(*pm.mode_packet(pm.MODE_SPREAD))
    return model


PARTICLE = pm.particle_record(8 << 16, 7 << 16, 6 << 16, 1 << 16)


@check
def admission_before_any_mode():
    model = pm.PmeModel(pm.StandInEngine())
    model.record(*pm.scale_packet(1 << 24))
    model.record(*PARTICLE)
    model.record(*pm.mode_packet(pm.MODE_TRANSFORM))
    model.record(*pm.mode_packet(pm.MODE_GATHER))
    model.record(*PARTICLE)
    assert model.mode is None
    assert model.transforms == [] and model.forces == []
    assert not any(model.grids[0]) and not any(model.grids[1])
    assert model.scale == 1 << 24


@check
def admission_through_a_time_step():
    model = spread_model()
    model.record(*PARTICLE)
    total = sum(model.grids[0])
    assert abs(total - 65536) < 64 and abs(sum(model.grids[1]) - 65536) < 64

    model.record(*pm.mode_packet(pm.MODE_TRANSFORM))
    assert len(model.transforms) == 1 and model.mode == pm.MODE_TRANSFORM
    grids_after_transform = [list(g) for g in model.grids]
    model.record(*PARTICLE)
    assert [list(g) for g in model.grids] == grids_after_transform

    model.record(*pm.mode_packet(pm.MODE_GATHER))
    model.record(*PARTICLE)
    model.record(*PARTICLE)
    assert len(model.forces) == 2 and model.forces[0] == model.forces[1]

    model.record(*pm.mode_packet(pm.MODE_NOP))
    model.record(True, 7 | 1 << 32)
    model.record(True, pm.CONFIG_NOP | 0xFFFF << 32)
    assert model.mode == pm.MODE_GATHER
    model.record(*PARTICLE)
    assert len(model.forces) == 3

    model.record(*pm.mode_packet(pm.MODE_SPREAD))
    assert not any(model.grids[0]) and model.mode == pm.MODE_SPREAD
    assert len(model.records) == 13


@check
def configuration_fields_decode():
    model = pm.PmeModel()
    model.record(True, pm.CONFIG_ORIGIN | 0x3F << 32 | 0xF0 << 40 | 0x35 << 48 | 0xFF << 56)
    assert model.origin == (31, 16, 21)
    model.record(True, pm.CONFIG_SCALE | 0xDEADBEEF << 32 | 0xFF << 64)
    assert model.scale == 0xDEADBEEF
    model.record(True, pm.CONFIG_MODE | 0xFC << 32)
    assert model.mode == pm.MODE_SPREAD
    model.record(True, pm.CONFIG_ORIGIN | 0xFFF0 | 1 << 32)
    assert model.origin == (1, 0, 0)


@check
def core_reset_rules():
    model = spread_model()
    model.record(*pm.origin_packet(16, 0, 16))
    model.record(*pm.influence_packet(6, 1, 2))
    model.record(*pm.influence_packet(7, 3, 4))
    model.record(*pm.influence_packet(8, 5, 6))
    model.record(*pm.mode_packet(pm.MODE_SPREAD))
    model.record(*pm.particle_record(20 << 16, 8 << 16, 20 << 16, 1 << 16))
    grids = [list(g) for g in model.grids]
    assert any(grids[0])

    model.core_reset()
    assert model.origin == (0, 0, 0) and model.scale == 0 and model.mode is None
    assert model.staged_pair == (0, 0)
    assert model.influence[12:16] == [1, 2, 3, 4]
    assert [list(g) for g in model.grids] == grids

    model.record(*PARTICLE)
    model.record(*pm.mode_packet(pm.MODE_TRANSFORM))
    model.record(*pm.mode_packet(pm.MODE_GATHER))
    model.record(*PARTICLE)
    assert model.transforms == [] and model.forces == []
    assert [list(g) for g in model.grids] == grids

    model.record(*pm.scale_packet(1 << 24))
    model.record(*pm.mode_packet(pm.MODE_SPREAD))
    assert not any(model.grids[0])
    model.record(*PARTICLE)
    assert any(model.grids[0])


@check
def network_reset_ends_spread_and_gather():
    model = spread_model()
    model.network_reset()
    assert model.mode is None and model.scale == 1 << 24
    model.record(*PARTICLE)
    assert not any(model.grids[0])

    model = spread_model()
    model.record(*pm.mode_packet(pm.MODE_TRANSFORM))
    model.network_reset()
    assert model.mode == pm.MODE_TRANSFORM
    model.record(*pm.mode_packet(pm.MODE_GATHER))
    model.network_reset()
    model.record(*PARTICLE)
    assert model.mode is None and model.forces == []


@check
def open_transform_protocol():
    model = pm.PmeModel()
    model.record(*pm.scale_packet(1 << 24))
    model.record(*pm.mode_packet(pm.MODE_SPREAD))
    model.record(*PARTICLE)
    model.record(*pm.mode_packet(pm.MODE_TRANSFORM))
    assert model.open_transform is not None
    model.record(*PARTICLE)
    try:
        model.record(*pm.mode_packet(pm.MODE_GATHER))
    except RuntimeError:
        pass
    else:
        raise AssertionError("configuration packet accepted inside an open transform")
    tx = model.tx_grid_beats()
    assert tx == model.open_transform.grid_tx
    model.load_potentials(pm.engine_potentials(
        model.kspace_beats(pm.engine_spectra(tx, model.origin)), model.origin))
    assert model.open_transform is None and len(model.transforms) == 1
    model.record(*pm.mode_packet(pm.MODE_GATHER))
    assert model.mode == pm.MODE_GATHER


# ----------------------------------------------------------------------------
# Engine stand-in and vector files
# ----------------------------------------------------------------------------

def busy_case(count=300, seed=8):
    rng = random.Random(seed)
    particles = [pm.particle_record(*(pm.to_fixed(rng.uniform(0.0, 1.6), 16) for _ in range(3)),
                                    pm.to_fixed(rng.choice((-1, 1)) * rng.uniform(0.5, 1.0), 16))
                 for _ in range(count)]
    influence = pm.quantize_influence(pm.smooth_pme_influence(
        (0, 0, 0), EWALD_COEFFICIENT, BOX_LENGTH, COULOMB_CONSTANT))
    records = [pm.origin_packet(0, 0, 0), pm.scale_packet(pm.to_fixed(CELLS_PER_LENGTH, 24))]
    records += pm.influence_packets(influence)
    records += [pm.mode_packet(pm.MODE_SPREAD)] + particles
    records += [pm.mode_packet(pm.MODE_TRANSFORM), pm.mode_packet(pm.MODE_GATHER)] + particles
    return records


@check
def engine_stand_in_ranges():
    model = pm.run_records(busy_case())
    transform = model.transforms[0]
    ranges = {}
    for name, words in (("spectra_rx", 4), ("spectra_tx", 4), ("potential_rx", 8)):
        values = numpy.array([pm.unpack_words(b, words) for b in getattr(transform, name)])
        ranges[name] = numpy.abs(values).max()
    forces = numpy.array([pm.force_fields(f) for f in model.forces])
    ranges["forces"] = numpy.abs(forces).max()
    print("    peak magnitudes, 300 particles: " +
          ", ".join(f"{k} 2^{math.log2(v):.1f}" for k, v in ranges.items()))
    assert all(2 ** 16 < v < 2 ** 31 - 1 for v in ranges.values())

    again = pm.run_records(busy_case())
    assert again.forces == model.forces
    assert again.transforms[0].potential_rx == transform.potential_rx


@check
def engine_places_only_its_tile():
    grid_a = [0] * pm.TILE_POINTS
    grid_a[pm.point_index(1, 2, 3)] = 1000
    beats = pm.real_space_beats(grid_a, [0] * pm.TILE_POINTS)
    origin = (16, 0, 5)
    spectra = [pm.unpack_spectral_beat(b) for b in pm.engine_spectra(beats, origin)]
    for m in (0, 1, 17, 4095):
        kx, ky, kz = ((o + k) % 32 for o, k in zip(origin, pm.spectral_indices(m)))
        angle = -2 * math.pi * (kx * 17 + ky * 2 + kz * 8) / 32
        assert abs(spectra[m][0] - round(1000 * math.cos(angle))) <= 1
        assert abs(spectra[m][1] - round(1000 * math.sin(angle))) <= 1
        assert spectra[m][2:] == [0, 0]


@check
def vector_files_written():
    records = busy_case(count=4)
    with tempfile.TemporaryDirectory() as directory:
        model = pm.write_case(directory, records, generator="test_model")
        expected = {"net_in.hex": (len(records), 33), "grid_tx.hex": (1024, 64),
                    "spectra_rx.hex": (4096, 32), "spectra_tx.hex": (4096, 32),
                    "potential_rx.hex": (1024, 64), "forces.hex": (4, 32), "counts.hex": (3, 8)}
        for name, (count, digits) in expected.items():
            with open(os.path.join(directory, name)) as stream:
                lines = stream.read().splitlines()
            assert lines[0] == "// generated by model/test_model.py, do not edit", name
            assert len(lines) == count + 1, name
            assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:]), name
        with open(os.path.join(directory, "counts.hex")) as stream:
            counts = [int(line, 16) for line in stream.read().splitlines()[1:]]
        assert counts == [len(records), 1, 4]
        with open(os.path.join(directory, "forces.hex")) as stream:
            assert int(stream.read().splitlines()[1], 16) == model.forces[0]


@check
def committed_cases_match_model():
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as directory:
        with contextlib.redirect_stdout(io.StringIO()):
            for write in gen_cases.CASES.values():
                write(directory, gen_cases.DESIGN_LANES)
        differing = []
        for name in gen_cases.CASES:
            files = sorted(os.listdir(os.path.join(directory, name)))
            assert sorted(os.listdir(os.path.join(committed, name))) == files, name
            _, mismatch, errors = filecmp.cmpfiles(os.path.join(directory, name),
                                                   os.path.join(committed, name), files, shallow=False)
            differing += [f"{name}/{file}" for file in mismatch + errors]
    print(f"    {len(gen_cases.CASES)} cases at {gen_cases.DESIGN_LANES} lanes per grid, "
          f"{len(differing)} files differ from tests/cases")
    assert not differing, ", ".join(differing)


# ----------------------------------------------------------------------------
# Ewald comparison
# ----------------------------------------------------------------------------

def small_system():
    rng = random.Random(1)
    system = []
    for n in range(8):
        position = [rng.uniform(0.3, 1.25) for _ in range(3)]
        charge = (1 if n % 2 else -1) * rng.choice((0.5, 1.0))
        system.append((position, charge))
    return system


def ewald_reference(system):
    n = numpy.arange(-EWALD_ORDER, EWALD_ORDER + 1)
    waves = numpy.stack(numpy.meshgrid(n, n, n, indexing="ij"), -1).reshape(-1, 3) / BOX_LENGTH
    square = (waves ** 2).sum(1)
    waves, square = waves[square > 0], square[square > 0]
    positions = numpy.array([p for p, _ in system])
    charges = numpy.array([q for _, q in system])
    phases = numpy.exp(2j * math.pi * positions @ waves.T)
    structure = (charges[:, None] * phases).sum(0)
    damping = numpy.exp(-math.pi ** 2 * square / EWALD_COEFFICIENT ** 2) / square
    volume = BOX_LENGTH ** 3
    cross = phases * numpy.conj(structure)
    forces = 2 * COULOMB_CONSTANT / volume * charges[:, None] * ((damping * cross.imag) @ waves)
    potentials = COULOMB_CONSTANT / (math.pi * volume) * (cross.real @ damping)
    return forces, charges * potentials


def eight_unit_forces(system, gather_grid_b_own_weights=False, lanes=2):
    origins = [(x, y, z) for z in (0, 16) for y in (0, 16) for x in (0, 16)]
    scale = pm.to_fixed(CELLS_PER_LENGTH, 24)
    particles = [pm.particle_record(*(pm.to_fixed(c, 16) for c in position), pm.to_fixed(q, 16))
                 for position, q in system]

    units = {}
    for origin in origins:
        unit = pm.PmeModel(gather_grid_b_own_weights=gather_grid_b_own_weights, lanes_per_grid=lanes)
        influence = pm.quantize_influence(pm.smooth_pme_influence(
            origin, EWALD_COEFFICIENT, BOX_LENGTH, COULOMB_CONSTANT))
        records = [pm.origin_packet(*origin), pm.scale_packet(scale)]
        records += pm.influence_packets(influence) + [pm.mode_packet(pm.MODE_SPREAD)]
        records += particles + [pm.mode_packet(pm.MODE_TRANSFORM)]
        for record in records:
            unit.record(*record)
        units[origin] = unit

    spectra = pm.engine_spectra_all({o: u.open_transform.grid_tx for o, u in units.items()})
    scaled = {o: units[o].kspace_beats(spectra[o]) for o in origins}
    potentials = pm.engine_potentials_all(scaled)

    total = numpy.zeros((len(system), 4))
    for origin, unit in units.items():
        unit.load_potentials(potentials[origin])
        for record in [pm.mode_packet(pm.MODE_GATHER)] + particles:
            unit.record(*record)
        total += numpy.array([pm.force_fields(f) for f in unit.forces])
    return total[:, :3] / 65536.0, total[:, 3] / 65536.0


def ewald_errors(gather_grid_b_own_weights, lanes=2):
    system = small_system()
    reference_forces, reference_energies = ewald_reference(system)
    forces, energies = eight_unit_forces(system, gather_grid_b_own_weights, lanes)
    force_error = math.sqrt(((forces - reference_forces) ** 2).mean()
                            / (reference_forces ** 2).mean())
    energy_error = math.sqrt(((energies - reference_energies) ** 2).mean()
                             / (reference_energies ** 2).mean())
    return force_error, energy_error, math.sqrt((reference_forces ** 2).mean())


@check
def forces_match_ewald_sum():
    for lanes in pm.LANE_COUNTS:
        force_error, energy_error, size = ewald_errors(False, lanes)
        print(f"    lanes per grid {lanes}, 8 particles, rms reference force {size:.1f}: relative rms force "
              f"error {force_error:.2e} (limit {FORCE_TOLERANCE:.0e}), energy {energy_error:.2e} "
              f"(limit {ENERGY_TOLERANCE:.0e})")
        assert force_error < FORCE_TOLERANCE and energy_error < ENERGY_TOLERANCE


@check
def grid_b_own_weights_miss_ewald_sum():
    force_error, energy_error, _ = ewald_errors(True)
    print(f"    grid B gathered with its own weights: force error {force_error:.2e}, "
          f"energy {energy_error:.2e}")
    assert force_error > 10 * FORCE_TOLERANCE


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            passed += 1
            print(f"PASS {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
