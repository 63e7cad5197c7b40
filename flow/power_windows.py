# ============================================================================
# power_windows.py: cuts the bench's value change dumps into power windows
# ============================================================================

# Usage: power_windows.py SCOPE WORKLOAD_VCD IDLE_VCD FOLDER. Writes one dump
# a window into FOLDER and lists them in FOLDER/windows.tsv, with times in ps.

import os
import sys

STIMULUS_PORTS = ("in_valid", "in_data", "load_valid", "load_addr", "load_data", "out_ready",
                  "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "core_rst_n", "cfg_rst_n")
IDLE_MIN_CYCLES = 1000


def fail(message):
    sys.exit(f"power_windows: FAIL {message}")


def open_dump(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_header(handle, path, scope):
    """Header lines and the identifier of each variable of the scope."""
    lines = []
    names = {}
    stack = []
    for line in handle:
        lines.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack == scope:
            names[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return lines, names
    fail(f"{path} has no $enddefinitions")


def declarations(path):
    with open_dump(path) as handle:
        lines, _ = read_header(handle, path, [])
    return [line for line in lines if line.split()[:1] in (["$scope"], ["$upscope"], ["$var"])]


def identifier(line):
    return line.split()[1] if line[0] in "br" else line[1:].rstrip("\n")


def port_events(path, scope):
    """Rising core_clk edges, accepted loads, the first batch and the stimulus changes."""
    with open_dump(path) as handle:
        _, names = read_header(handle, path, scope)
        for port in ("core_clk", "load_ready") + STIMULUS_PORTS:
            if port not in names:
                fail(f"no port {port} in scope {'.'.join(scope)} of {path}")
        watched = {}
        for port in ("core_clk", "load_ready") + STIMULUS_PORTS:
            watched.setdefault(names[port], []).append(port)

        values = {}
        pending = {}
        time = None
        rising_edges = []
        loads = []
        first_batch = None
        changes = []

        # Values before a time step are what its core_clk edge samples.
        def settle():
            nonlocal first_batch
            if time is None:
                return
            if pending.get("core_clk") == "1" and values.get("core_clk") == "0":
                rising_edges.append(time)
                if values.get("load_valid") == "1" and values.get("load_ready") == "1":
                    loads.append(time)
            if first_batch is None and pending.get("in_valid") == "1":
                first_batch = time
            if time > 0 and any(port in STIMULUS_PORTS and values.get(port) != value
                                for port, value in pending.items()):
                changes.append(time)
            values.update(pending)
            pending.clear()

        for line in handle:
            if line[0] == "#":
                settle()
                time = int(line[1:])
            elif line[0] in "01xzbr":
                for port in watched.get(identifier(line), ()):
                    pending[port] = line.split()[0][1:] if line[0] in "br" else line[0]
        settle()
    if time is None:
        fail(f"{path} holds no time step")
    return rising_edges, loads, first_batch, changes, time


def cut(path, windows):
    """Writes each window (name, start, end, output) of one dump."""
    with open_dump(path) as handle:
        header, _ = read_header(handle, path, [])
        state = {}
        time = 0
        waiting = sorted(windows, key=lambda window: window[1])
        open_windows = []

        def close(window, channel, last):
            if last < window[2]:
                channel.write(f"#{window[2]}\n")
            channel.close()

        for line in handle:
            if line[0] == "#":
                step = int(line[1:])
                while waiting and time <= waiting[0][1] < step:
                    window = waiting.pop(0)
                    channel = open(window[3], "w")
                    channel.writelines(header)
                    channel.write(f"#{window[1]}\n")
                    channel.writelines(state.values())
                    open_windows.append([window, channel, window[1]])
                for entry in list(open_windows):
                    if step > entry[0][2]:
                        close(*entry)
                        open_windows.remove(entry)
                time = step
                for entry in open_windows:
                    entry[1].write(line)
                    entry[2] = step
            elif line[0] in "01xzbr":
                if waiting:
                    state[identifier(line)] = line
                for entry in open_windows:
                    entry[1].write(line)
        for entry in open_windows:
            close(*entry)
        if waiting:
            fail(f"{path} ends at {time} ps, before window {waiting[0][0]} starts")


def cycles(rising_edges, start, end):
    return sum(1 for edge in rising_edges if start < edge <= end)


def main():
    if len(sys.argv) != 5:
        fail("usage: power_windows.py SCOPE WORKLOAD_VCD IDLE_VCD FOLDER")
    scope = sys.argv[1].split("/")
    workload, idle, folder = sys.argv[2:]

    # Workload parts
    # The load part ends at the core_clk edge that takes the last load word
    # before the first batch, so the writes of the resolutions fall in the
    # stream part.
    edges, loads, first_batch, _, end = port_events(workload, scope)
    if first_batch is None:
        fail(f"no batch in {workload}")
    opening = [time for time in loads if time < first_batch]
    if not opening:
        fail(f"no load before the first batch in {workload}")
    boundary = opening[-1]
    rows = [("workload", workload, 0, end, cycles(edges, 0, end), None),
            ("load", workload, 0, boundary, cycles(edges, 0, boundary), f"{folder}/load.vcd"),
            ("stream", workload, boundary, end, cycles(edges, boundary, end), f"{folder}/stream.vcd")]

    # Idle stretch
    # The longest time without a change at a stimulus port or at cfg_ack,
    # which in the idle case follows the last register write.
    edges, _, _, changes, end = port_events(idle, scope)
    marks = [0] + changes + [end]
    start, stop = max(zip(marks, marks[1:]), key=lambda pair: pair[1] - pair[0])
    if cycles(edges, start, stop) < IDLE_MIN_CYCLES:
        fail(f"the longest quiet stretch of {idle} has {cycles(edges, start, stop)} core_clk cycles, "
             f"fewer than {IDLE_MIN_CYCLES}")
    rows.append(("idle", idle, start, stop, cycles(edges, start, stop), f"{folder}/idle.vcd"))

    # One power session reads every window in turn, which replaces the whole
    # activity only when both dumps declare the same signals.
    if declarations(workload) != declarations(idle):
        fail(f"{workload} and {idle} declare different signals")

    for source in (workload, idle):
        windows = [(name, start, stop, output) for name, path, start, stop, _, output in rows
                   if path == source and output is not None]
        sources = {os.path.abspath(workload), os.path.abspath(idle)}
        if any(os.path.abspath(output) in sources for _, _, _, output in windows):
            fail(f"a window would overwrite its source in {folder}")
        cut(source, windows)

    with open(f"{folder}/windows.tsv", "w") as channel:
        channel.write("window\tvcd\tfrom_ps\tto_ps\tcycles\n")
        for name, path, start, stop, count, output in rows:
            channel.write(f"{name}\t{output or path}\t{start}\t{stop}\t{count}\n")
            print(f"power_windows: {name:9s} {start / 1000:10.3f} to {stop / 1000:10.3f} ns, {count:5d} core_clk cycles")


main()
