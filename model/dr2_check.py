#!/usr/bin/env python3
# Delay accuracy check

import argparse
import math
import sys

import numpy as np

from hylia_model import nearest_root, recurrence_step

ELEMENTS = 128
ELEM_PITCH = 78
STEPS = 4096
LIMIT_SAMPLES = 1.0 / 8
ANGLES = (-20, -15, -10, -5, 0, 5, 10, 15, 20)


def quantized_sin(degrees):
    return min(32767, int(round(math.sin(math.radians(degrees)) * 32768)))


def pair_set():
    """Elements across the whole array against lines over the two end elements."""
    x_e = np.arange(ELEMENTS, dtype=np.int64) * ELEM_PITCH
    x_l = np.array([0, (ELEMENTS - 1) * ELEM_PITCH], dtype=np.int64)
    x_line, x_elem = np.meshgrid(x_l, x_e, indexing='ij')
    return x_line.reshape(-1), x_elem.reshape(-1)


def deepest_start(x_line, x_elem):
    """Largest r0 whose 4,096 steps keep the range and every path within 16 bits."""
    d = (x_line - x_elem).astype(np.float64)
    best = 0
    for degrees in ANGLES:
        sin = math.sin(math.radians(degrees))
        low, high = 0, 65535 - 8 * (STEPS - 1)
        while low < high:
            middle = (low + high + 1) // 2
            r = middle + 8 * (STEPS - 1)
            path = np.sqrt(r * r + 2 * r * d * sin + d * d)
            if path.max() <= 65535 - 1:
                low = middle
            else:
                high = middle - 1
        best = high if best == 0 else min(best, high)
    return best


def exact_tau(r, x_line, d, sin, t0):
    return r + x_line * sin + t0 + np.sqrt(r * r + 2.0 * r * d * sin + d * d)


def run(start_depths, second_difference):
    x_pair, x_elem_pair = pair_set()
    depth_grid, angle_grid, pair_grid = np.meshgrid(np.array(start_depths, dtype=np.int64),
                                                   np.array(ANGLES), np.arange(len(x_pair)), indexing='ij')
    r0 = depth_grid.reshape(-1)
    degrees = angle_grid.reshape(-1)
    x_line = x_pair[pair_grid.reshape(-1)]
    x_elem = x_elem_pair[pair_grid.reshape(-1)]
    d = x_line - x_elem
    sin = np.sin(np.radians(degrees.astype(np.float64)))
    sin_q = np.array([quantized_sin(a) for a in degrees], dtype=np.int64)
    t0 = 0
    s = (d * sin_q + (1 << 14)) >> 15
    t_line = ((x_line * sin_q + (1 << 14)) >> 15) + t0
    square = r0 * r0 + 2 * s * r0 + d * d
    R = nearest_root(square)
    e = square - R * R

    # seed the old method from exact paths at its first three depths
    if second_difference:
        path = [np.sqrt((r0 + step) ** 2 + 2.0 * (r0 + step) * d * sin + d * d) for step in (0, 8, 16)]
        held = path[0]
        first = path[1] - path[0]
        second = path[2] - 2 * path[1] + path[0]

    worst = np.zeros(len(r0))
    worst_step = np.zeros(len(r0), dtype=np.int64)
    for k in range(STEPS):
        r = r0 + 8 * k
        exact = exact_tau(r.astype(np.float64), x_line, d, sin, t0)
        if second_difference:
            tau = r + t_line + np.round(held)
            held = held + first
            first = first + second
        else:
            tau = r + t_line + R
            if np.any(R > 65535) or np.any(np.abs(e) > 65536):
                raise AssertionError('entry outside its fields at step %d' % k)
            if k + 1 < STEPS:
                R, e = recurrence_step(R, e, s, r, d)
        error = np.abs(tau - exact) / 16.0
        larger = error > worst
        worst = np.where(larger, error, worst)
        worst_step = np.where(larger, k, worst_step)
        if k % 1024 == 1023:
            print('step %d: worst so far %.4f samples' % (k + 1, worst.max()), flush=True)

    for angle in ANGLES:
        mask = degrees == angle
        print('angle %+3d deg: worst %.4f samples' % (angle, worst[mask].max()))
    index = int(np.argmax(worst))
    return float(worst[index]), (int(degrees[index]), int(r0[index]), int(worst_step[index]),
                                 int(x_line[index]), int(x_elem[index]))


def main():
    parser = argparse.ArgumentParser(description='Compare the lane delay with the exact time of flight.')
    parser.add_argument('--constant-second-difference', action='store_true',
                        help='step the receive path with a constant second difference instead')
    args = parser.parse_args()

    x_line, x_elem = pair_set()
    deepest = deepest_start(x_line, x_elem)
    start_depths = [0, 64, 520, 1300, 2600, 5200, 10400, deepest]
    method = 'constant second difference' if args.constant_second_difference else 'squared-path recurrence'
    print('method: %s' % method)
    print('pairs: %d elements at pitch %d q against lines at x = 0 and %d q'
          % (ELEMENTS, ELEM_PITCH, (ELEMENTS - 1) * ELEM_PITCH))
    print('start depths: 0 to %d q, %d steps each, angles %+d to %+d deg'
          % (deepest, STEPS, ANGLES[0], ANGLES[-1]), flush=True)

    error, where = run(start_depths, args.constant_second_difference)
    degrees, r0, k, x_l, x_e = where
    print('worst error %.4f samples (limit %.4f) at %+d deg, r0 %d q, step %d, line x %d q, element x %d q'
          % (error, LIMIT_SAMPLES, degrees, r0, k, x_l, x_e))
    if error > LIMIT_SAMPLES:
        print('DR2 CHECK FAIL')
        return 1
    print('DR2 CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
