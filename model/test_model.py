import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from itp_model import ItpModel, TABLE_LISTS, GLOBAL, PATH, CALL, f7, f10, f13, lfsr_next, rotl, nz

CLK_PERIOD = 1176
PCLK_PERIOD = 10000
PCLK_OFFSET = 537


class Bench:
    def __init__(self, tagged_tables=6):
        self.model = ItpModel(tagged_tables)
        self.clk_time = CLK_PERIOD
        self.pclk_time = PCLK_OFFSET
        self.apb = {}
        self.cycle = 0

    def _pclk_until(self, time):
        while self.pclk_time < time:
            self.model.pclk_edge(self.apb)
            self.pclk_time += PCLK_PERIOD

    def clk(self, **inputs):
        self._pclk_until(self.clk_time)
        before = self.model.clk_outputs()
        self.model.clk_edge(inputs)
        self.clk_time += CLK_PERIOD
        self.cycle += 1
        return before

    def pclk(self):
        while self.clk_time < self.pclk_time:
            self.clk()
        before = self.model.pclk_outputs()
        self.model.pclk_edge(self.apb)
        self.pclk_time += PCLK_PERIOD
        return before

    def reset(self):
        self.model.set_rst_n(0)
        self.model.set_presetn(0)
        for _ in range(3):
            self.pclk()
        self.model.set_rst_n(1)
        self.model.set_presetn(1)

    def ready_after_reset(self):
        self.reset()
        while not self.model.clk_outputs()["fetch_req_ready"]:
            self.clk()

    def apb_access(self, address, data=None):
        write = data is not None
        self.apb = {"apb_psel": 1, "apb_penable": 0, "apb_pwrite": int(write),
                    "apb_paddr": address, "apb_pwdata": data or 0}
        self.pclk()
        self.apb["apb_penable"] = 1
        while True:
            outputs = self.pclk()
            if outputs["apb_pready"]:
                break
        self.apb = {}
        return outputs

    def request(self, pc):
        outputs = self.clk(fetch_req_valid=1, fetch_req_pc=pc)
        assert outputs["fetch_req_ready"]

    def predict(self, pc):
        self.request(pc)
        for _ in range(10):
            outputs = self.clk()
            if outputs["pred_valid"]:
                return outputs
        raise AssertionError("no prediction")

    def resolve(self, pc, tag, target, mispredict=0, kill=0, train=1):
        outputs = self.clk(res_valid=1, res_pc=pc, res_tag=tag, res_target=target,
                           res_mispredict=mispredict, res_kill=kill, res_train=train)
        assert outputs["res_ready"]


class FoldTest(unittest.TestCase):
    def test_f7_f10_f13(self):
        ones = (1 << 46) - 1
        self.assertEqual(f7(0), 0)
        self.assertEqual(f7(1 << 7 | 1), 0)
        self.assertEqual(f7(1 << 42), 1)
        self.assertEqual(f7(ones), 0x0F)
        self.assertEqual(f7(0x5A << 35 | 0x0F), 0x55)
        self.assertEqual(f10(ones), 0x3F)
        self.assertEqual(f10(1 << 45 | 1 << 9), 0x220)
        self.assertEqual(f13(ones), 0x1F80)
        self.assertEqual(f13(1 << 13 | 1 << 26 | 1 << 39), 1)

    def test_history_folds_against_formula(self):
        bench = Bench()
        bench.ready_after_reset()
        bits, path, call = [], [0] * 16, [0] * 16
        for n in range(700):
            taken = int(n % 3 == 0 or n % 7 == 2)
            target = (n * 0x9E3779B1) & ((1 << 46) - 1)
            is_call = int(n % 11 == 1)
            is_return = int(n % 13 == 5)
            bench.clk(fetch_hist_valid=1, fetch_hist_taken=taken, fetch_hist_target=target,
                      fetch_hist_call=is_call, fetch_hist_return=is_return)
            bits.insert(0, taken)
            symbol = f7(target)
            if taken:
                path = [symbol] + path[:15]
            if is_return:
                call = call[1:] + [0]
            if is_call:
                call = [symbol] + call[:15]
        bench.clk()
        bench.clk()

        def direct(symbols, length, width):
            value = 0
            for j in range(length):
                value ^= rotl(symbols[j] if j < len(symbols) else 0, j % width, width)
            return value

        folds = bench.model.history_folds()
        for table, (kind, length) in enumerate(TABLE_LISTS[6]):
            symbols = {GLOBAL: bits, PATH: path, CALL: call}[kind]
            self.assertEqual(folds[table], (direct(symbols, length, 7), direct(symbols, length, 13)),
                             f"table {table}")


class LfsrTest(unittest.TestCase):
    def test_sequence_and_period(self):
        values = [0xACE1]
        for _ in range(5):
            values.append(lfsr_next(values[-1]))
        self.assertEqual(values, [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27])
        value, period = lfsr_next(0xACE1), 1
        while value != 0xACE1:
            value = lfsr_next(value)
            period += 1
        self.assertEqual(period, 65535)


class TimingTest(unittest.TestCase):
    def test_reset_to_ready(self):
        bench = Bench()
        bench.reset()
        edges = 0
        busy_seen = False
        while not bench.model.clk_outputs()["fetch_hist_ready"]:
            self.assertFalse(bench.model.clk_outputs()["fetch_req_ready"])
            self.assertFalse(bench.model.clk_outputs()["res_ready"])
            busy_seen |= bench.model.walk_active
            bench.clk()
            edges += 1
        # two edges release the synchronizer, then one row of the walk per cycle
        self.assertEqual(edges, 2 + 128)
        self.assertTrue(busy_seen)
        self.assertTrue(bench.model.clk_outputs()["fetch_req_ready"])
        self.assertTrue(bench.model.clk_outputs()["res_ready"])
        self.assertEqual(bench.model.tables, [[0] * 128] * 8)

    def test_prediction_latency(self):
        bench = Bench()
        bench.ready_after_reset()
        bench.request(0x1000)
        valid = [bench.clk()["pred_valid"] for _ in range(6)]
        self.assertEqual(valid, [0, 0, 0, 0, 1, 0])

    def test_throughput_bound(self):
        rates = {}
        for delay in (1, 2, 3):
            bench = Bench()
            bench.ready_after_reset()
            pending = []
            predictions = 0
            for cycle in range(400):
                inputs = {"fetch_req_valid": 1, "fetch_req_pc": 0x4000}
                if pending and pending[0][0] <= cycle:
                    inputs.update(res_valid=1, res_pc=0x4000, res_tag=pending.pop(0)[1], res_target=0x77)
                outputs = bench.clk(**inputs)
                if outputs["pred_valid"]:
                    predictions += 1 if cycle >= 200 else 0
                    pending.append((cycle + delay, outputs["pred_tag"]))
            rates[delay] = predictions / 200
        self.assertEqual(rates[1], 1.0)
        self.assertEqual(rates[2], 1.0)
        self.assertAlmostEqual(rates[3], 8 / 9, delta=0.01)


class UpdateTest(unittest.TestCase):
    def test_hit_after_training(self):
        bench = Bench()
        bench.ready_after_reset()
        pc, target = 0x0000_1234_5678, 0x0ABC_DEF0_1234
        first = bench.predict(pc)
        self.assertEqual((first["pred_hit"], first["pred_target"]), (0, 0))
        bench.resolve(pc, first["pred_tag"], target, mispredict=1)
        for _ in range(3):
            bench.clk()
        second = bench.predict(pc)
        self.assertEqual((second["pred_hit"], second["pred_target"]), (1, target))
        row = bench.model.tables[6][f7(pc >> 2)]
        self.assertEqual(row >> 50 & 0x1FFF, nz(f13(pc >> 2)))

    def test_ready_around_mispredict(self):
        bench = Bench()
        bench.ready_after_reset()
        outputs = bench.predict(0x2000)
        bench.resolve(0x2000, outputs["pred_tag"], 0x55, mispredict=1, train=0)
        seen = []
        for _ in range(3):
            now = bench.clk()
            seen.append((now["fetch_req_ready"], now["fetch_hist_ready"], now["res_ready"]))
        self.assertEqual(seen, [(0, 0, 1), (0, 0, 1), (1, 1, 1)])

    def test_cancel_of_younger_resolve(self):
        bench = Bench()
        bench.ready_after_reset()
        old_pc, young_pc = 0x3000, 0x3100
        bench.request(old_pc)
        bench.request(young_pc)
        tags = []
        while len(tags) < 2:
            outputs = bench.clk()
            if outputs["pred_valid"]:
                tags.append(outputs["pred_tag"])
        bench.resolve(old_pc, tags[0], 0x11, mispredict=1, train=0)
        bench.resolve(young_pc, tags[1], 0x22, train=1)
        for _ in range(4):
            bench.clk()
        self.assertEqual(bench.model.tables[6][f7(young_pc >> 2)], 0)

        # the same resolve without the older mispredict does train
        control = Bench()
        control.ready_after_reset()
        outputs = control.predict(young_pc)
        control.resolve(young_pc, outputs["pred_tag"], 0x22, train=1)
        for _ in range(4):
            control.clk()
        self.assertNotEqual(control.model.tables[6][f7(young_pc >> 2)], 0)

    def test_same_row_collision(self):
        pc, target = 0x5000, 0x1234
        hits = {}
        for lag in (0, 1, 2):
            bench = Bench()
            bench.ready_after_reset()
            outputs = bench.predict(pc)
            bench.resolve(pc, outputs["pred_tag"], target)
            for _ in range(3):
                bench.clk()
            outputs = bench.predict(pc)
            self.assertEqual(outputs["pred_hit"], 1)

            # a right resolve raises the counters, written in its U2, while the request is offered in U0 + lag
            resolve = {"res_valid": 1, "res_pc": pc, "res_tag": outputs["pred_tag"], "res_target": target,
                       "res_train": 1}
            if lag == 0:
                bench.clk(fetch_req_valid=1, fetch_req_pc=pc, **resolve)
            else:
                bench.clk(**resolve)
                for _ in range(lag - 1):
                    bench.clk()
                bench.request(pc)
            while not (outputs := bench.clk())["pred_valid"]:
                pass
            hits[lag] = outputs["pred_hit"]
        # only the request whose S1 falls in U2 reads the row at the edge that writes it
        self.assertEqual(hits, {0: 1, 1: 0, 2: 1})


class CrossingTest(unittest.TestCase):
    def test_ctrl_write(self):
        bench = Bench()
        bench.ready_after_reset()
        self.assertEqual(bench.model.ctrl_core, 0x1)

        outputs = bench.apb_access(0x00, 0x6)
        self.assertEqual(outputs["apb_pslverr"], 0)
        self.assertEqual(bench.apb_access(0x08)["apb_prdata"] & 2, 2)
        self.assertEqual(bench.apb_access(0x00)["apb_prdata"], 0x6)

        # clk edges after the edge that completes the write
        bench = Bench()
        bench.ready_after_reset()
        while bench.model.handshake_request or bench.model.ack_sync[1] or bench.model.reload_pending:
            bench.pclk()
        bench.apb = {"apb_psel": 1, "apb_penable": 0, "apb_pwrite": 1, "apb_paddr": 0x00, "apb_pwdata": 0x6}
        bench.pclk()
        bench.apb["apb_penable"] = 1
        self.assertEqual(bench.pclk()["apb_pready"], 1)
        bench.apb = {}
        copies = []
        for _ in range(4):
            bench.clk()
            copies.append(bench.model.ctrl_core)
        self.assertEqual(copies, [0x1, 0x1, 0x6, 0x6])

        while bench.model.handshake_request or bench.model.ack_sync[1]:
            bench.pclk()
        self.assertEqual(bench.apb_access(0x08)["apb_prdata"] & 3, 0)


if __name__ == "__main__":
    unittest.main()
