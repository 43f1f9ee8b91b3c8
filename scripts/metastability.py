#!/usr/bin/env python3
"""Metastability of the synchroniser flops from ngspice, and the MTBF of each clock crossing."""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys

import numpy as np

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_NETLIST = KIT / "libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"
MODELS = KIT / "libs.tech/combined/sky130.lib.spice"
LIBERTY = KIT / "libs.ref/sky130_fd_sc_hd/lib"

# model section, temperature, supply, Liberty corner
CORNERS = {
    "ss": ("ss", 100, 1.60, "ss_100C_1v60"),
    "tt": ("tt", 25, 1.80, "tt_025C_1v80"),
    "ff": ("ff", -40, 1.95, "ff_n40C_1v95"),
}

GRADES = {"100 MHz": {"clk": 10.0e-9, "pclk": 40.0e-9}, "80 MHz": {"clk": 12.5e-9, "pclk": 40.0e-9}}

# 0-100% ramp on CLK, 90 ps between 20% and 80% as the Liberty tables count it
RAMP = 150e-12
TRANSITION = 0.6 * RAMP

# Skew and wire between the two stages of a synchroniser: the whole clk tree's skew at slow in release 1.3
# (0.49 ns) bounds any pair of flops
SKEW_ALLOWANCE = 0.5e-9

# A reset pin or core_ready is assumed to change no more than this often
RARE_RATE = 1e3

EDGE = 1.4e-9

YEAR = 365.25 * 24 * 3600

# Q of each first stage drives its second stage's D and one scan input (SCD) of the same cell. The wire
# is the routed net's capacitance at the slow extraction of release 1.3.
CROSSINGS = [
    # name, first stage, cell, swept pin, edges, capturing clock, Q wire (F), toggle rate
    ("request", "u_regs.u_request_sync", "sdfrtp_1", "D", ("rise", "fall"), "clk", 3.85e-15, "apb"),
    ("acknowledge", "u_bridge.u_acknowledge_sync", "sdfrtp_1", "D", ("rise", "fall"), "pclk", 4.77e-15, "apb"),
    ("core_ready", "u_bridge.u_core_ready_sync", "sdfrtp_1", "D", ("rise", "fall"), "pclk", 4.30e-15, "rare"),
    ("rst_n", "u_clk_reset", "sdfxtp_1", "D", ("rise", "fall"), "clk", 9.57e-15, "rare"),
    ("presetn release", "u_pclk_reset", "sdfrtp_1", "RESET_B", ("rise",), "pclk", 3.60e-15, "rare"),
]


# Liberty

_liberty_text = {}


def liberty_cell(corner, cell):
    name = CORNERS[corner][3]
    if name not in _liberty_text:
        _liberty_text[name] = (LIBERTY / f"sky130_fd_sc_hd__{name}.lib").read_text()
    text = _liberty_text[name]
    start = text.index(f'cell ("sky130_fd_sc_hd__{cell}")')
    end = text.find('\n    cell ("', start + 1)
    return text[start:end]


def liberty_pin(corner, cell, pin):
    text = liberty_cell(corner, cell)
    start = text.index(f'pin ("{pin}")')
    end = text.find('pin ("', start + 1)
    return text[start:end if end > 0 else None]


def pin_capacitance(corner, cell, pin):
    value = re.search(r"\bcapacitance : ([\d.]+)", liberty_pin(corner, cell, pin)).group(1)
    return float(value) * 1e-12


def liberty_table(corner, cell, pin, timing_type, table, index_1, index_2):
    # index values and result in the Liberty's own units (ns, pF)
    for group in liberty_pin(corner, cell, pin).split("timing ()")[1:]:
        if 'related_pin : "CLK"' not in group or f'timing_type : "{timing_type}"' not in group:
            continue
        match = re.search(table + r' \("\w+"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*'
                          r"values\((.*?)\);", group, re.S)
        rows, columns, values = (np.array([float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(i))])
                                 for i in (1, 2, 3))
        values = values.reshape(len(rows), len(columns))
        return np.interp(index_2, columns, [np.interp(index_1, rows, values[:, j]) for j in range(len(columns))])
    sys.exit(f"error: no {timing_type} {table} for {cell}/{pin} in the {corner} Liberty")


def liberty_clock_to_q(corner, cell, edge, load):
    return liberty_table(corner, cell, "Q", "rising_edge", f"cell_{edge}", TRANSITION * 1e9, load * 1e12) * 1e-9


def liberty_setup(corner, cell, edge):
    return liberty_table(corner, cell, "D", "setup_rising", f"{edge}_constraint", TRANSITION * 1e9,
                         TRANSITION * 1e9) * 1e-9


# deck

def cell_subcircuits(cells):
    text = CELL_NETLIST.read_text()
    blocks = []
    for cell in cells:
        match = re.search(rf"^\.subckt sky130_fd_sc_hd__{cell} .*?^\.ends", text, re.S | re.M)
        blocks.append(match.group(0))
    return "\n".join(blocks) + "\n"


def write_deck(path, corner, cell, pin, edge, load, offsets, stop):
    section, temperature, supply, _ = CORNERS[corner]
    low, high = (0.0, supply) if edge == "rise" else (supply, 0.0)
    half = RAMP / 2

    # CLK rises at 0.4 ns to load the old value, falls at 0.9 ns, and the edge under test is at EDGE (50% points)
    clock = f"0 0 {0.4e-9 - half:.17g} 0 {0.4e-9 + half:.17g} {supply} {0.9e-9 - half:.17g} {supply} " \
            f"{0.9e-9 + half:.17g} 0 {EDGE - half:.17g} 0 {EDGE + half:.17g} {supply}"

    lines = [f"* {cell} {pin} {edge}, {corner}",
             ".option scale=1e-6",
             f".lib {MODELS} {section}",
             ".include cells.spice",
             f".temp {temperature}",
             ".options klu reltol=1e-6 abstol=1e-15 vntol=1e-9 gmin=1e-15 itl4=100",
             f"vdd vdd 0 {supply}",
             f"vclk clk 0 pwl({clock})"]
    for index, offset in enumerate(offsets):
        # A PWL source puts breakpoints into every run, and two of them a femtosecond apart stop ngspice
        # with a time step too small, so the swept pin gets a tanh edge of the same 20-80% time instead.
        lines.append(f"bin{index} in{index} 0 v={low}+{high - low}*0.5*(1+tanh((time-{EDGE + offset:.17g})"
                     f"/{TRANSITION / (2 * math.atanh(0.6)):.6g}))")

        # other inputs: scan off, reset off or data high when the reset pin is swept
        if cell == "sdfrtp_1":
            data, reset = (f"in{index}", "vdd") if pin == "D" else ("vdd", f"in{index}")
            lines.append(f"x{index} clk {data} {reset} 0 0 0 0 vdd vdd q{index} sky130_fd_sc_hd__{cell}")
        else:
            lines.append(f"x{index} clk in{index} 0 0 0 0 vdd vdd q{index} sky130_fd_sc_hd__{cell}")
        lines.append(f"c{index} q{index} 0 {load:.4g}")

    probes = " ".join(f"v(q{index})" for index in range(len(offsets)))
    lines += [f".tran 1p {stop:.4g}",
              ".control",
              "set wr_singlescale",
              "set numdgt=15",
              "run",
              f"wrdata {path.with_suffix('.dat').name} {probes}",
              ".endc",
              ".end"]
    path.write_text("\n".join(lines) + "\n")


def simulate(folder, name, corner, cell, pin, edge, load, offsets, stop=4e-9):
    deck = folder / f"{name}.sp"
    write_deck(deck, corner, cell, pin, edge, load, offsets, stop)
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, capture_output=True, text=True)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    data = deck.with_suffix(".dat")
    if result.returncode != 0 or not data.exists():
        sys.exit(f"error: ngspice failed on {deck} (exit {result.returncode})")
    waves = np.loadtxt(data)
    if waves.ndim != 2 or waves.shape[1] != len(offsets) + 1:
        sys.exit(f"error: {data} lacks waveforms")
    return waves[:, 0], waves[:, 1:]


def clock_to_q(time, q, supply, edge):
    # last crossing of the half supply in the direction of the new value, or None when the flop missed it
    level = q - supply / 2
    if (level[-1] > 0) != (edge == "rise"):
        return None
    crossings = np.nonzero((level[:-1] <= 0) != (level[1:] <= 0))[0]
    crossings = crossings[time[crossings] > EDGE - 0.2e-9]
    if len(crossings) == 0:
        return None
    i = crossings[-1]
    return time[i] - level[i] * (time[i + 1] - time[i]) / (level[i + 1] - level[i]) - EDGE


# sweep

def sweep(corner, cell, pin, edge, load, folder, reuse=False):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells.spice").write_text(cell_subcircuits([cell]))
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\n")
    supply = CORNERS[corner][2]
    point = f"{cell} {pin} {edge} at {corner}"

    # bisection, 8 offsets a round
    if reuse and (folder / "bisect.txt").exists():
        estimate = float((folder / "bisect.txt").read_text())
    else:
        early, late = -400e-12, 600e-12
        for round_number in range(12):
            offsets = np.linspace(early, late, 8)
            time, q = simulate(folder, f"bisect{round_number}", corner, cell, pin, edge, load, offsets)
            captured = [clock_to_q(time, q[:, i], supply, edge) is not None for i in range(len(offsets))]
            if not (captured[0] and not captured[-1]) or any(captured[captured.index(False):]):
                if round_number == 0:
                    sys.exit(f"error: {point}: the first bracket does not hold the balance point")
                break
            first_missed = captured.index(False)
            early, late = offsets[first_missed - 1], offsets[first_missed]
            if late - early < 1e-16:
                break
        estimate = (early + late) / 2
        (folder / "bisect.txt").write_text(f"{estimate:.12e}\n")

    # Final sweep in one run, on a log scale to both sides of the estimate. The balance point moves by up
    # to some 1e-13 s with the set of offsets in a run, because they share its time steps, so the sweep is
    # centred again on its own balance point until that lies between the two innermost offsets.
    steps = np.logspace(-16, -10, 13)
    for attempt in range(4):
        offsets = np.concatenate([[-300e-12], estimate - steps[::-1], estimate + steps])
        time, q = simulate(folder, f"sweep{attempt}", corner, cell, pin, edge, load, offsets, stop=4.5e-9)
        delays = [clock_to_q(time, q[:, i], supply, edge) for i in range(len(offsets))]
        captured = [d is not None for d in delays]
        if not captured[0] or captured[-1] or any(captured[captured.index(False):]):
            sys.exit(f"error: {point}: the final sweep does not capture early and miss late, {captured}")
        first_missed = captured.index(False)
        estimate = (offsets[first_missed - 1] + offsets[first_missed]) / 2
        gap = offsets[first_missed] - offsets[first_missed - 1]
        if gap < 3e-16:
            break

    with open(folder / "sweep.txt", "w") as table:
        table.write(f"# {point}, balance {estimate:.9e} s, bracket {gap:.3e} s\n# dt (s)  t_cq (s)\n")
        for offset, delay in list(zip(offsets, delays))[first_missed - 1:0:-1] + [(offsets[0], delays[0])]:
            table.write(f"{estimate - offset:.4e} {delay:.9e}\n")


def fit_sweep(folder):
    table = folder / "sweep.txt"
    if not table.exists():
        sys.exit(f"error: no sweep in {folder}")
    resolution = float(re.search(r"bracket (\S+) s", table.read_text()).group(1))
    steps, delays = np.loadtxt(table, unpack=True)

    # t_cq = t_0 - tau ln(dt) where the loop regenerates: dt up to 1 ps, and at least 10 times the bracket
    fit = (steps <= 1.01e-12) & (steps >= 10 * resolution)
    if fit.sum() < 5:
        sys.exit(f"error: only {fit.sum()} offsets to fit in {table}")
    slope, intercept = np.polyfit(np.log(steps[fit]), delays[fit], 1)
    residual = np.max(np.abs(np.polyval([slope, intercept], np.log(steps[fit])) - delays[fit]))
    if slope >= 0 or residual > 5e-12:
        sys.exit(f"error: no straight regeneration line in {table}, off by {residual * 1e12:.1f} ps")
    return {"tau": -slope, "t0": intercept, "resolution": resolution, "residual": residual,
            "plateau": delays[-1]}


def window(result):
    # The window T_w holds the offsets whose fitted delay exceeds the flop's own clock-to-Q far from the
    # window, counted twice because the late side, which keeps the old value, is taken to resolve alike.
    return 2 * math.exp((result["t0"] - result["plateau"]) / result["tau"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/metastability")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--reuse", action="store_true",
                        help="keep bisections and sweeps that are already in the build folder")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    # Q load per crossing, and the largest per cell for its sweeps
    loads = {}
    for name, _, cell, pin, edges, _, wire, _ in CROSSINGS:
        for corner in args.corners:
            load = wire + pin_capacitance(corner, cell, "D") + pin_capacitance(corner, cell, "SCD")
            for edge in edges:
                key = (corner, cell, pin, edge)
                loads[key] = max(loads.get(key, 0.0), load)

    folders = {key: build / "_".join(key) for key in loads}
    todo = [key for key in loads if not (args.reuse and (folders[key] / "sweep.txt").exists())]
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        for future in [pool.submit(sweep, *key, loads[key], folders[key], args.reuse) for key in todo]:
            future.result()
    results = {key: fit_sweep(folders[key]) for key in loads}

    # flop figures
    print("corner  cell      pin      edge  load(fF)  tau(ps)  t0(ps)  fit err(ps)  bracket(s)  t_cq(ps)  "
          "t_cq lib(ps)  T_w(ps)")
    for key, result in results.items():
        corner, cell, pin, edge = key
        result["window"] = window(result)
        print(f"{corner:6}  {cell:8}  {pin:7}  {edge:4}  {loads[key] * 1e15:8.2f}  {result['tau'] * 1e12:7.2f}  "
              f"{result['t0'] * 1e12:6.1f}  {result['residual'] * 1e12:11.2f}  {result['resolution']:10.1e}  "
              f"{result['plateau'] * 1e12:8.1f}  {liberty_clock_to_q(corner, cell, edge, loads[key]) * 1e12:12.1f}  "
              f"{result['window'] * 1e12:7.3f}")

    # crossings: every edge at half the toggle rate, or at the full rate for a release alone
    print("\ngrade    corner  crossing         clock  t_r(ns)  f_clk(MHz)  f_data(Hz)  tau(ps)  T_w(ps)  MTBF(years)")
    for grade, periods in GRADES.items():
        for corner in args.corners:
            for name, _, cell, pin, edges, clock, _, rate in CROSSINGS:
                period = periods[clock]
                f_clk = 1 / period
                f_data = 2 / 3 / periods["pclk"] if rate == "apb" else RARE_RATE
                log_rates, worst = [], None
                for edge in edges:
                    result = results[(corner, cell, pin, edge)]
                    setup = liberty_setup(corner, cell, edge)
                    nominal = liberty_clock_to_q(corner, cell, edge, loads[(corner, cell, pin, edge)])
                    t_r = period - setup - nominal - SKEW_ALLOWANCE
                    log_rate = math.log(f_clk * f_data / len(edges) * result["window"]) - t_r / result["tau"]
                    log_rates.append(log_rate)
                    if worst is None or log_rate > worst[0]:
                        worst = (log_rate, t_r, result)
                _, t_r, result = worst
                log_total = max(log_rates) + math.log(sum(math.exp(r - max(log_rates)) for r in log_rates))
                years = (-log_total - math.log(YEAR)) / math.log(10)
                print(f"{grade:7}  {corner:6}  {name:15}  {clock:5}  {t_r * 1e9:7.2f}  {f_clk / 1e6:10.1f}  "
                      f"{f_data:10.3g}  {result['tau'] * 1e12:7.2f}  {result['window'] * 1e12:7.3f}  1e{years:.0f}")


if __name__ == "__main__":
    main()
