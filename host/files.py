# ============================================================================
# files.py : integration files, NumPy arrays with a JSON side file
# ============================================================================

import json
import os
import queue
import threading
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
    reader never sees a file half written. With background set, a thread
    writes the files, so a receiver is not held up by the disk, and
    written(base, batch) is then called from that thread.
    """

    def __init__(self, folder, group=1, prefix="ssb", background=False, written=None):
        if group < 1:
            raise ValueError("group must be at least 1")
        self.folder = folder
        self.group = group
        self.prefix = prefix
        self.pending = []
        self.files = 0
        self.last = None
        self.on_written = written
        self.failure = None
        self.queue = None
        os.makedirs(folder, exist_ok=True)
        if background:
            self.queue = queue.Queue()
            self.thread = threading.Thread(target=self._drain, daemon=True)
            self.thread.start()

    def write(self, integration):
        if self.failure:
            raise self.failure
        self.pending.append(integration)
        if len(self.pending) >= self.group:
            self._hand_over()

    def close(self):
        self._hand_over()
        if self.queue:
            self.queue.put(None)
            self.thread.join()
        if self.failure:
            raise self.failure

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()

    def _hand_over(self):
        if not self.pending:
            return
        batch, self.pending = self.pending, []
        if self.queue:
            self.queue.put(batch)
        else:
            self._written(self._file(batch), batch)

    def _drain(self):
        while True:
            batch = self.queue.get()
            if batch is None:
                return
            try:
                self._written(self._file(batch), batch)
            except OSError as error:
                self.failure = error
                return

    def _written(self, base, batch):
        self.files += 1
        self.last = base
        if self.on_written:
            self.on_written(base, batch)

    def _file(self, batch):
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
        arrays["spectra"] = np.stack([i.spectra for i in batch])
        arrays["bin_received"] = np.stack([i.bin_received for i in batch])

        side = {
            "format": FORMAT_NAME,
            "version": FORMAT_VERSION,
            "arrays": os.path.basename(base) + ".npz",
            "bins": int(batch[0].spectra.shape[1]),
            "spectra": list(SPECTRUM_NAMES),
            "count_fields": list(COUNT_NAMES),
            "types": list(TYPE_NAMES),
        }
        with open(base + ".npz.part", "wb") as handle:
            np.savez(handle, **arrays)

        # one line an integration; the indented encoder is several times slower
        with open(base + ".json.part", "w") as handle:
            handle.write(json.dumps(side)[:-1] + ', "integrations": [\n')
            handle.write(",\n".join(json.dumps(_record(i)) for i in batch))
            handle.write("\n]}\n")
        os.replace(base + ".npz.part", base + ".npz")
        os.replace(base + ".json.part", base + ".json")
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
