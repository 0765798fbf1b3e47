import concurrent.futures
import os
import re
import subprocess

KIT_GROUPS = ["INVBUF_{vt}_{corner}_nldm_220122.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
              "AO_{vt}_{corner}_nldm_211120.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz"]
SEQUENTIAL = "SEQ_{vt}_{corner}_nldm_220123.lib"
MEMORIES = ["fakeram_256x128.lib", "fakeram_256x64.lib"]
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


class Failure(Exception):
    pass


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms/asap7")


# The kit's clock gates carry a condition on ENA and SE in their clock arcs,
# so that OpenSTA passes no edge through a gate whose test enable is held at
# 1 and leaves the shift mode's gated registers untimed. The sequential
# libraries are read from copies without that condition.
def kit_liberty(corner, work):
    folder = os.path.join(platform_dir(), "lib", "NLDM")
    copies = os.path.join(work, "liberty")
    os.makedirs(copies, exist_ok=True)
    files = []
    for vt in ("LVT", "SLVT"):
        for group in KIT_GROUPS:
            files.append(os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt, corner=corner)))
        source = os.path.join(folder, "asap7sc7p5t_" + SEQUENTIAL.format(vt=vt, corner=corner))
        copy = os.path.join(copies, os.path.basename(source))
        try:
            with open(source) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Failure(f"cannot read {source}: {error}")
        kept = [line for line in lines if not GATE_CONDITION.match(line)]
        if len(kept) == len(lines):
            raise Failure(f"{source} has no clock gate condition to take out")
        with open(copy, "w") as handle:
            handle.writelines(kept)
        files.append(copy)
    files += [os.path.join(folder, name) for name in MEMORIES]
    for path in files:
        if not os.path.exists(path):
            raise Failure(f"no Liberty file {path}")
    return files


def pairs(entries):
    found = []
    for entry in entries:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise Failure(f"'{entry}' is not NAME=FILE")
        found.append((name, path))
    return found


def check_inputs(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")


def session_env(top, netlists, spef, blocks, sdc, mode, corner, liberty, report):
    env = dict(os.environ)
    env.update({"STA_TOP": top, "STA_NETLISTS": " ".join(netlists), "STA_SPEF": spef,
                "STA_BLOCK_SPEF": " ".join(f"{block} {path}" for block, path in blocks),
                "STA_SDC": " ".join(sdc), "STA_MODE": mode, "STA_CORNER": corner,
                "STA_LIBERTY": " ".join(liberty), "STA_REPORT": report})
    return env


def run_session(script, env, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"ran past {timeout} s, see {log}"
    except OSError as error:
        return None, f"cannot run sta: {error}"
    with open(log) as handle:
        text = handle.read()
    if result.returncode:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        return None, f"exit {result.returncode}, see {log}: " + (errors[-1] if errors else "no error message")
    results = [line[len("result: "):] for line in text.splitlines() if line.startswith("result: ")]
    if not results:
        return None, f"no result, see {log}"
    return results, None


def run_sessions(script, sessions, jobs, timeout):
    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_session, script, env, log, timeout): key for key, (env, log) in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            outcome[futures[future]] = future.result()
    return outcome
