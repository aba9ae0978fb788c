import random

from lookup_cycles import Lookup, conflict_free_rows, peak_and_latency, sustained, uniform_rows


def test_conflict_free_peak_and_latency():
    assert peak_and_latency(8, 16, 8) == (8.0, 8)
    assert peak_and_latency(7, 16, 8) == (7.0, 9)


def test_sustained_rate_at_planned_size():
    assert sustained(8, 16, 8, 6000, seed=3) >= 6.3
    assert sustained(8, 16, 8, 6000, seed=3, whole_row=True) >= 6.3


def test_whole_row_lane_stage_needs_queue_for_all_but_one_lane():
    rows = [[(0, lane) for lane in range(8)] for _ in range(4)]
    assert len(Lookup(8, 16, 6, rows, whole_row=True).run(limit=500)) == 0
    assert len(Lookup(8, 16, 7, rows, whole_row=True).run(limit=500)) == 4
    assert len(Lookup(8, 16, 4, rows).run(limit=500)) == 4


def test_one_payload_bank_for_every_lane_drains():
    rows = [[(lane, 0) for lane in range(8)] for _ in range(50)]
    model = Lookup(8, 16, 8, rows)
    retired = model.run(limit=2000)
    assert [row for _, row in retired] == list(range(50))
    assert retired[-1][0] - retired[0][0] >= 49 * 8


def test_retire_in_row_order_on_random_codes():
    rows = uniform_rows(random.Random(5), 8, 2000)
    retired = Lookup(8, 12, 8, rows).run(limit=10000)
    assert [row for _, row in retired] == list(range(2000))


def test_reorder_rows_bound_the_rows_in_flight():
    model = Lookup(8, 8, 8, conflict_free_rows(8, 100))
    while model.edge < 50:
        model.step()
        assert model.rob_used <= 8


def test_lane_return_keeps_peak_latency_and_rate():
    assert peak_and_latency(8, 16, 8, lane_return=True) == (8.0, 8)
    assert sustained(8, 16, 8, 6000, seed=3, lane_return=True) >= 6.3
    assert sustained(8, 16, 8, 6000, seed=3, whole_row=True, lane_return=True) >= 6.3
    assert sustained(8, 16, 8, 6000, seed=3, whole_row=True, lane_return=True, payload_pushes=3) >= 6.3


def test_payload_queue_takes_at_most_its_pushes():
    # all eight lanes on map bank k and payload bank 0: eight offers a cycle at most
    rows = [[(lane, 0) for lane in range(8)] for _ in range(3)]
    model = Lookup(8, 16, 8, rows, lane_return=True, payload_pushes=3)
    longest = 0
    while len(model.retired) < 3 and model.edge < 500:
        before = len(model.payload_queues[0])
        model.step()
        longest = max(longest, len(model.payload_queues[0]) - before)
    assert len(model.retired) == 3
    assert longest <= 3


def test_lane_return_retires_in_row_order():
    rows = uniform_rows(random.Random(7), 8, 2000)
    retired = Lookup(8, 16, 8, rows, lane_return=True).run(limit=10000)
    assert [row for _, row in retired] == list(range(2000))


def test_one_bus_takes_the_oldest_result_a_cycle():
    model = Lookup(8, 16, 8, [], lane_return=True)
    model.rob_head = 3
    # (age, slot, map bank, payload bank): lane 2 of slots 4 and 8 share bus (2, 0)
    younger = (8 * 8 + 2, 8, 0, 0)
    older = (4 * 8 + 2, 4, 1, 1)
    other = (4 * 8 + 3, 4, 2, 2)
    model.result_buffers[0].append(younger)
    model.result_buffers[1].append(older)
    model.result_buffers[2].append(other)
    model.return_by_lane()
    assert model.done[4] == 2 and model.done[8] == 0
    assert list(model.result_buffers[0]) == [younger]
    model.return_by_lane()
    assert model.done[8] == 1
