# ============================================================================
# files.py : integration files, NumPy arrays with a JSON side file
# ============================================================================

import json
import os
import time

import numpy as np

from .registers import flag_names
from .stream import COUNT_FIELDS, COUNT_NAMES, SPECTRUM_NAMES, TYPE_NAMES

FORMAT_NAME    = "ssb-integrations"
FORMAT_VERSION = 1

# Array name, dtype and shape after the integration axis
ARRAYS = (
    ("sequence",         np.uint32,  ()),
    ("type",             np.uint8,   ()),
    ("seconds",          np.uint32,  ()),
    ("ticks",            np.uint32,  ()),
    ("frames",           np.uint32,  ()),
    ("set_id",           np.uint16,  ()),
    ("flags",            np.uint16,  ()),
    ("delays",           np.uint8,   (4,)),
    ("counts",           np.uint32,  (COUNT_FIELDS,)),
    ("counts_present",   np.bool_,   ()),
    ("packets_sent",     np.uint8,   ()),
    ("packets_received", np.uint8,   ()),
    ("received_time",    np.float64, ()),
)


def _record(integration):
    counts = integration.counts
    return {
        "sequence": integration.sequence,
        "type": integration.type_name,
        "seconds": integration.seconds,
        "ticks": integration.ticks,
        "frames": integration.frames,
        "set_id": integration.set_id,
        "flags": integration.flags,
        "flag_names": flag_names(integration.flags),
        "delays": list(integration.delays),
        "counts": None if counts is None else dict(zip(COUNT_NAMES, counts)),
        "packets_sent": integration.packets_sent,
        "packets_received": integration.packets_received,
        "received_time": integration.received_time,
        "problems": list(integration.problems),
    }


class IntegrationWriter:
    """Writes integrations in files of `group` integrations each.

    Every file pair is written under a temporary name and renamed, so a
    reader never sees a file half written.
    """

    def __init__(self, folder, group=1, prefix="ssb"):
        if group < 1:
            raise ValueError("group must be at least 1")
        self.folder = folder
        self.group = group
        self.prefix = prefix
        self.pending = []
        self.written = []
        os.makedirs(folder, exist_ok=True)

    def write(self, integration):
        self.pending.append(integration)
        if len(self.pending) >= self.group:
            self.flush()

    def close(self):
        self.flush()

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    def flush(self):
        if not self.pending:
            return None
        batch, self.pending = self.pending, []
        stamp = time.strftime("%Y%m%dT%H%M%S", time.gmtime(batch[0].received_time))
        base = os.path.join(self.folder, f"{self.prefix}_{stamp}_{batch[0].sequence:010d}")
        suffix = 0
        while os.path.exists(base + ("" if not suffix else f"_{suffix}") + ".npz"):
            suffix += 1
        base += "" if not suffix else f"_{suffix}"

        arrays = {}
        for name, dtype, _ in ARRAYS:
            if name == "counts":
                values = [i.counts or [0] * COUNT_FIELDS for i in batch]
            elif name == "counts_present":
                values = [i.counts is not None for i in batch]
            elif name == "type":
                values = [i.type for i in batch]
            else:
                values = [getattr(i, name) for i in batch]
            arrays[name] = np.asarray(values, dtype=dtype)
        arrays["spectra"] = np.stack([i.spectra for i in batch]).astype(np.int64)
        arrays["bin_received"] = np.stack([i.bin_received for i in batch]).astype(np.bool_)

        side = {
            "format": FORMAT_NAME,
            "version": FORMAT_VERSION,
            "arrays": os.path.basename(base) + ".npz",
            "bins": int(batch[0].spectra.shape[1]),
            "spectra": list(SPECTRUM_NAMES),
            "count_fields": list(COUNT_NAMES),
            "types": list(TYPE_NAMES),
            "integrations": [_record(i) for i in batch],
        }
        with open(base + ".npz.part", "wb") as handle:
            np.savez(handle, **arrays)
        with open(base + ".json.part", "w") as handle:
            json.dump(side, handle, indent=1)
            handle.write("\n")
        os.replace(base + ".npz.part", base + ".npz")
        os.replace(base + ".json.part", base + ".json")
        self.written.append(base)
        return base


def load(path):
    """Arrays of a file pair as a dict, with the side file under "side"."""
    base = path
    for ending in (".json", ".npz"):
        if base.endswith(ending):
            base = base[:-len(ending)]
    with np.load(base + ".npz") as data:
        arrays = {name: data[name] for name in data.files}
    with open(base + ".json") as handle:
        arrays["side"] = json.load(handle)
    if arrays["side"].get("format") != FORMAT_NAME:
        raise ValueError(f"{base}.json is not an {FORMAT_NAME} side file")
    return arrays
