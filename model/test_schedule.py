# Schedule tests

import pytest

from model import schedule
from model.schedule import ScheduleError


@pytest.mark.parametrize("columns, passes, pass_cycles, window_cycles",
                         [(8, 256, 256, 65536), (16, 128, 257, 32896), (24, 86, 258, 22188)])
def test_pass_and_window_cycles(columns, passes, pass_cycles, window_cycles):
    assert schedule.pass_count(columns) == passes
    assert schedule.pass_cycles(columns) == pass_cycles
    assert schedule.window_cycles(columns) == window_cycles
    assert schedule.engine_cycles(columns) <= pass_cycles


@pytest.mark.parametrize("columns", schedule.ALLOWED_COLUMNS)
def test_every_hypothesis_updated_once_per_window(columns):
    assert schedule.check_window(columns) == 2048


def test_check_fails_without_masking(monkeypatch):
    # Let the columns beyond lag 255 send vectors, as the unmasked last pass at 24 columns would
    monkeypatch.setattr(schedule, "masked", lambda lag: False)
    with pytest.raises(ScheduleError, match="written 2 times"):
        schedule.check_window(24)
    assert schedule.check_window(16) == 2048


def test_check_fails_on_an_uncapped_last_pass(monkeypatch):
    def uncapped(columns, index):
        first = schedule.pass_base(columns, index)
        return range(first, first + 255 + schedule.lags_per_pass(columns))

    monkeypatch.setattr(schedule, "pass_samples", uncapped)
    with pytest.raises(ScheduleError, match="reads outside the window"):
        schedule.check_window(24)


def test_unknown_column_count_is_refused():
    with pytest.raises(ValueError):
        schedule.lags_per_pass(12)


def test_last_pass_at_24_columns():
    last = [vector for vector in schedule.vectors(24) if vector.pass_index == 85]
    assert [(vector.sequence, vector.offset, vector.lag) for vector in last] == [(q, 0, 255) for q in range(8)]
    assert schedule.pass_samples(24, 85) == range(255, 512)
    assert schedule.pass_samples(24, 84) == range(252, 510)


@pytest.mark.parametrize("columns", schedule.ALLOWED_COLUMNS)
def test_vector_order_is_pass_sequence_offset(columns):
    keys = [(vector.pass_index, vector.sequence, vector.offset) for vector in schedule.vectors(columns)]
    assert keys == sorted(keys)
    first = list(schedule.vectors(columns))[:columns]
    assert [vector.column for vector in first] == list(range(columns))
    assert all(vector.lag == vector.offset for vector in first)


def test_cusum_map():
    assert schedule.cusum_location(0, 0) == (0, 0, 0)
    assert schedule.cusum_location(1, 0) == (0, 128, 0)
    assert schedule.cusum_location(5, 255) == (2, 255, 1)
    assert schedule.cusum_location(6, 77) == (3, 38, 1)
