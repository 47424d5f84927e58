# ==============================================================================
# test_sve_model.py
# Self-test of the reference model
# ==============================================================================

import random
import unittest

import sve_model as m


def started(**options):
    engine = m.Engine(**options)
    engine.apb_write(m.REG_CONTROL, 1)
    return engine


def opened(region, **options):
    engine = started(**options)
    engine.apb_write(m.REG_COMMAND, region | m.OP_OPEN << 8)
    return engine


def data(value):
    return m.pattern(value)

# ==============================================================================
# Oracle: snapshots as copies of the lines
# ==============================================================================


def compare_with_oracle(engine_class, seed, steps=3000):
    """Random traffic over a few lines of three regions. Returns the mismatches."""
    engine = engine_class()
    engine.apb_write(m.REG_TABLE_SIZE, 8)
    engine.apb_write(m.REG_CONTROL, 1)
    generator = random.Random(seed)
    live = {}
    snapshot = {}
    mismatches = []
    addresses = [m.host_address(region, line, k)
                 for region in (0, 1, 9) for line in (0x1, 0x101, 0x2202, 0x3F00) for k in (0, 2)]

    for step in range(steps):
        choice = generator.random()
        address = generator.choice(addresses)
        region = address >> 28 & 0xF
        if choice < 0.03:
            op = m.OP_CLOSE if generator.random() < 0.2 else m.OP_OPEN
            engine.apb_write(m.REG_COMMAND, region | op << 8)
            snapshot[region] = dict(live) if op == m.OP_OPEN else None
        elif choice < 0.5:
            value = data(step)
            engine.request(1, address, value, step)
            live[address] = value
        elif choice < 0.7:
            response = engine.request(0, address, None, step)
            if response.data != live.get(address, 0):
                mismatches.append((step, "live read", hex(address)))
        else:
            response = engine.request(0, address | 1 << 32, None, step)
            copy = snapshot.get(region)
            lost = engine.apb_read(m.REG_LOST_REGIONS)[0] >> region & 1
            if copy is None:
                if not response.error:
                    mismatches.append((step, "snapshot read of a disabled region answered", hex(address)))
            elif response.error:
                if not lost:
                    mismatches.append((step, "snapshot read refused", hex(address)))
            elif response.data != copy.get(address, 0):
                mismatches.append((step, "snapshot read", hex(address)))
    return mismatches


class SliceIgnoringEpochs(m.Slice):
    """Wrong model: an entry of any epoch counts as current."""

    def current(self, entry):
        return True


class EngineIgnoringEpochs(m.Engine):
    def __init__(self, **options):
        super().__init__(**options)
        self.slices = [SliceIgnoringEpochs(self, k) for k in range(m.SLICES)]


# ==============================================================================
# Tests
# ==============================================================================


class AddressTest(unittest.TestCase):
    def test_hash_example(self):
        self.assertEqual(m.bucket_hash(0x0123_4567), 0x22_6711)

    def test_fields(self):
        address = m.host_address(5, 0x123, 3, alias=1)
        self.assertEqual(m.slice_of(address), 3)
        self.assertEqual(m.region_of_line(m.line_of(address)), 5)
        self.assertEqual(address >> 32, 1)


class RequestTest(unittest.TestCase):
    def test_port_closed_until_initialization(self):
        engine = m.Engine()
        self.assertIsNone(engine.request(0, 0, None, 1))
        engine.apb_write(m.REG_CONTROL, 1)
        self.assertEqual(engine.request(0, 0, None, 1).error, 0)

    def test_first_write_logged_once(self):
        engine = started()
        address = m.host_address(3, 0x1234, 1)
        engine.request(1, address, data(1), 0)
        engine.apb_write(m.REG_COMMAND, 3 | m.OP_OPEN << 8)

        engine.request(1, address, data(2), 1)
        kinds = [kind for _, kind, _ in engine.dram_requests]
        self.assertEqual(kinds, ["bucket fetch", "old-line read", "live write", "log append"])
        engine.request(1, address, data(3), 2)
        self.assertEqual([kind for _, kind, _ in engine.dram_requests], ["live write"])

        self.assertEqual(engine.request(0, address | 1 << 32, None, 3).data, data(1))
        self.assertEqual(engine.request(0, address, None, 4).data, data(3))

    def test_refused_requests(self):
        engine = started()
        address = m.host_address(4, 0x10, 0)
        response = engine.request(1, address | 1 << 32, data(7), 9)
        self.assertEqual((response.write, response.error, response.tag), (1, 1, 9))
        self.assertEqual(engine.request(0, address, None, 0).data, 0)
        self.assertEqual(engine.request(0, address | 1 << 32, None, 0).error, 1)

    def test_close_disables(self):
        engine = opened(2)
        address = m.host_address(2, 0x77, 1)
        engine.request(1, address, data(5), 0)
        engine.apb_write(m.REG_COMMAND, 2 | m.OP_CLOSE << 8)
        self.assertEqual(engine.apb_read(m.REG_REGION_ENABLE)[0], 0)
        self.assertEqual(engine.apb_read(m.REG_EPOCH + 8)[0], 2)
        self.assertEqual(engine.request(0, address | 1 << 32, None, 0).error, 1)

    def test_free_list_empty(self):
        engine = opened(1, slots_per_segment=1)
        engine.apb_write(m.REG_IRQ_ENABLE, m.FREE_LIST_EMPTY)
        for line in range(m.SEGMENTS):
            engine.request(1, m.host_address(1, line, 0), data(line), line)
        self.assertEqual(engine.apb_read(m.REG_FREE_COUNT)[0], 0)
        self.assertEqual(engine.irq(), 0)
        engine.request(1, m.host_address(1, 999, 0), data(1), 0)
        self.assertTrue(engine.apb_read(m.REG_STATUS)[0] & m.FREE_LIST_EMPTY)
        self.assertEqual(engine.apb_read(m.REG_LOST_REGIONS)[0], 1 << 1)
        self.assertEqual(engine.irq(), 1)
        self.assertEqual(engine.request(0, m.host_address(1, 0, 0, 1), None, 0).error, 1)

        # the next open frees the segments and clears the lost bit
        engine.apb_write(m.REG_COMMAND, 1 | m.OP_OPEN << 8)
        self.assertEqual(engine.apb_read(m.REG_FREE_COUNT)[0], m.SEGMENTS)
        self.assertEqual(engine.apb_read(m.REG_LOST_REGIONS)[0], 0)

    def test_bucket_full(self):
        scenario = {s.name: s for s in m.scenarios()}["bucket_full"]
        engine = scenario.engine
        self.assertTrue(engine.status & m.BUCKET_FULL)
        self.assertEqual(engine.lost, 1)
        self.assertTrue(scenario.lines[-1].endswith("error 1 data -"))

    def test_epoch_wrap(self):
        engine = opened(7)
        address = m.host_address(7, 0x99, 3)
        engine.request(1, address, data(1), 0)
        for _ in range(254):
            engine.apb_write(m.REG_COMMAND, 7 | m.OP_OPEN << 8)
        self.assertEqual(engine.apb_read(m.REG_EPOCH + 28)[0], 255)
        engine.request(1, address, data(2), 0)
        engine.apb_write(m.REG_COMMAND, 7 | m.OP_OPEN << 8)
        self.assertEqual(engine.apb_read(m.REG_EPOCH + 28)[0], 0)
        self.assertTrue(engine.status & m.EPOCH_SCRUB)

        # the entry logged in the last epoch 0 is gone
        engine.request(1, address, data(3), 0)
        self.assertEqual(engine.request(0, address | 1 << 32, None, 0).data, data(2))


class RegisterTest(unittest.TestCase):
    def test_map(self):
        engine = m.Engine()
        self.assertEqual(engine.apb_read(m.REG_ID), (m.ID_VALUE, 0))
        self.assertEqual(engine.apb_read(m.REG_TABLE_SIZE), (16, 0))
        self.assertEqual(engine.apb_read(m.REG_FREE_COUNT), (0, 0))
        self.assertEqual(engine.apb_read(0x068), (0, 1))
        self.assertEqual(engine.apb_read(0x012), (0, 1))
        self.assertEqual(engine.apb_write(0xFFC, 1), 1)

    def test_table_size_lock(self):
        engine = m.Engine()
        engine.apb_write(m.REG_TABLE_SIZE, 25)
        self.assertEqual(engine.apb_read(m.REG_TABLE_SIZE)[0], 16)
        engine.apb_write(m.REG_TABLE_SIZE, 8)
        engine.apb_write(m.REG_CONTROL, 1)
        engine.apb_write(m.REG_TABLE_SIZE, 12)
        self.assertEqual(engine.apb_read(m.REG_TABLE_SIZE)[0], 8)
        engine.core_reset()
        engine.apb_write(m.REG_TABLE_SIZE, 12)
        self.assertEqual(engine.apb_read(m.REG_TABLE_SIZE)[0], 12)

    def test_status_events(self):
        engine = opened(0)
        self.assertTrue(engine.apb_read(m.REG_STATUS)[0] & m.CMD_DONE)
        engine.apb_write(m.REG_IRQ_ENABLE, m.CMD_DONE)
        self.assertEqual(engine.irq(), 1)
        engine.apb_write(m.REG_STATUS, m.CMD_DONE | m.INIT_DONE)
        self.assertEqual(engine.apb_read(m.REG_STATUS)[0], m.INIT_DONE)
        self.assertEqual(engine.irq(), 0)

    def test_mbist(self):
        engine = opened(4, mbist_faults=1 << 22)
        engine.apb_write(m.REG_CONTROL, 3)
        status = engine.apb_read(m.REG_STATUS)[0]
        self.assertEqual(status & (m.INIT_DONE | m.MBIST_FAIL | m.SNAPSHOTS_DISCARDED),
                         m.MBIST_FAIL | m.SNAPSHOTS_DISCARDED)
        self.assertEqual(engine.apb_read(m.REG_MBIST_RESULT)[0], 1 << 22)
        self.assertEqual(engine.apb_read(m.REG_REGION_ENABLE)[0], 0)
        self.assertIsNone(engine.request(0, 0, None, 0))
        engine.apb_write(m.REG_CONTROL, 1)
        self.assertEqual(engine.apb_read(m.REG_FREE_COUNT)[0], m.SEGMENTS)


class OracleTest(unittest.TestCase):
    def test_model_matches_oracle(self):
        for seed in range(3):
            self.assertEqual(compare_with_oracle(m.Engine, seed), [])

    def test_oracle_catches_a_wrong_model(self):
        mismatches = compare_with_oracle(EngineIgnoringEpochs, 0)
        self.assertTrue(any(kind == "snapshot read" for _, kind, _ in mismatches))


class ScenarioTest(unittest.TestCase):
    def test_generated_text(self):
        for scenario in m.scenarios():
            self.assertTrue(scenario.text().startswith("# Generated by model/sve_model.py"))
            self.assertFalse(any(line.endswith("refused") for line in scenario.lines))


if __name__ == "__main__":
    unittest.main()
