// =============================================================================
// dose.cpp : labeler work queue and pixel ring under load
// =============================================================================
#include "dose.hpp"

#include <algorithm>

namespace readout {

StripeLabeler::StripeLabeler(const LabelerCosts& costs, int queue_depth)
    : costs_(costs),
      queue_depth_(queue_depth),
      parent_(LABELS, 0),
      next_(LABELS, -1),
      tail_(LABELS, 0),
      pixels_(LABELS, 0),
      y_max_(LABELS, -1),
      alive_(LABELS, 0),
      first_ring_(LABELS, 0),
      frame_of_(LABELS, -1) {}

// =============================================================================
// Labels
// =============================================================================

int StripeLabeler::take_label() {
    int label;
    if (never_used_ < LABELS) {
        label = never_used_++;
    } else if (!free_.empty()) {
        label = free_.front();
        free_.pop_front();
    } else {
        return -1;
    }

    parent_[label] = label;
    next_[label] = -1;
    tail_[label] = label;
    pixels_[label] = 0;
    alive_[label] = 1;
    first_ring_[label] = ring_writes_;
    frame_of_[label] = frame_;
    ++labels_taken_;
    work_.labels_peak = std::max(work_.labels_peak, labels_taken_);
    return label;
}

void StripeLabeler::close_blob(int root) {
    alive_[root] = 0;
    ++work_.closed;
    work_.closed_pixels += uint64_t(pixels_[root]);

    for (int label = root; label >= 0; label = next_[label]) {
        free_.push_back(label);
        --labels_taken_;
    }
    walks_.push_back({costs_.walk_blob + costs_.walk_pixel * int(pixels_[root]), first_ring_[root]});
    work_.walk_peak = std::max(work_.walk_peak, int(walks_.size()));
    ++releases_;
}

// =============================================================================
// Pass
// =============================================================================

void StripeLabeler::enqueue(const Entry& entry) {
    if (entry.kind == MERGE || entry.kind == COMPLETION) {
        if (waiting_ >= queue_depth_) {
            ++work_.queue_overflows;
            if (entry.kind == COMPLETION) dropped_frames_.insert(frame_);
            return;
        }
        ++waiting_;
        work_.queue_peak = std::max(work_.queue_peak, waiting_);
        if (entry.kind == MERGE) ++work_.merges;
        else ++work_.completions;
    }
    queue_.push_back(entry);
}

void StripeLabeler::pass(int number, const std::vector<Run>& runs, bool adjacent, bool edge_foreground,
                         bool row_pass) {
    // roots of the previous runs, fixed for the pass
    for (auto& run : previous_) run.label = parent_[run.label];
    std::vector<uint8_t> continued(previous_.size(), 0);
    std::vector<Run> current;

    for (const auto& run : runs) {
        int label = -1;
        if (adjacent)
            for (size_t i = 0; i < previous_.size(); ++i) {
                const Run& above = previous_[i];
                if (above.first - 1 > run.last || above.last + 1 < run.first) continue;
                if (label < 0) label = above.label;
                else if (above.label != label) enqueue({MERGE, above.label, label});
                if (above.label == label) continued[i] = 1;
            }

        if (label < 0) {
            label = take_label();
            if (label < 0) {
                ++work_.label_overflows;
                continue;
            }
        }
        int length = run.last - run.first + 1;
        y_max_[label] = number;
        pixels_[label] += length;
        ring_writes_ += uint64_t(length);
        work_.pixels += uint64_t(length);
        ++work_.runs;
        current.push_back({run.first, run.last, label});
    }

    if (row_pass) enqueue({EDGE, edge_foreground ? costs_.edge_foreground : costs_.edge, 0});
    for (size_t i = 0; i < previous_.size(); ++i)
        if (!continued[i]) enqueue({COMPLETION, previous_[i].label, previous_number_});
    previous_ = std::move(current);
}

// =============================================================================
// Executor
// =============================================================================

bool StripeLabeler::start_entry(const Entry& entry, int& budget) {
    switch (entry.kind) {
    case EDGE:
        if (entry.a > budget) return false;
        budget -= entry.a;
        work_.work_cycles += uint64_t(entry.a);
        return true;

    case MERGE: {
        int victim = parent_[entry.a], survivor = parent_[entry.b];
        int cost = victim == survivor ? costs_.merge_same : costs_.merge_first;
        if (cost > budget) return false;
        budget -= cost;
        work_.work_cycles += uint64_t(cost);
        if (victim == survivor) return true;

        // members join the survivor, the walk over them pauses between windows
        int members = 0;
        for (int label = victim; label >= 0; label = next_[label]) {
            parent_[label] = survivor;
            ++members;
        }
        next_[tail_[survivor]] = victim;
        tail_[survivor] = tail_[victim];
        pixels_[survivor] += pixels_[victim];
        y_max_[survivor] = std::max(y_max_[survivor], y_max_[victim]);
        first_ring_[survivor] = std::min(first_ring_[survivor], first_ring_[victim]);
        alive_[victim] = 0;
        merge_members_ = members - 1;
        return true;
    }

    case COMPLETION: {
        if (costs_.completion > budget) return false;
        int root = parent_[entry.a];
        bool closes = alive_[root] && y_max_[root] == entry.b;
        if (closes && int(walks_.size()) >= costs_.walk_queue) return false;
        budget -= costs_.completion;
        work_.work_cycles += uint64_t(costs_.completion);
        if (closes) close_blob(root);
        return true;
    }

    case FRAME_END:
        if (costs_.frame_end > budget) return false;
        budget -= costs_.frame_end;
        work_.work_cycles += uint64_t(costs_.frame_end);
        if (dropped_frames_.erase(entry.b)) {
            for (int label = 0; label < never_used_; ++label)
                if (alive_[label] && parent_[label] == label && frame_of_[label] == entry.b) close_blob(label);
            sweep_left_ = costs_.sweep;
        }
        return true;
    }
    return false;
}

void StripeLabeler::execute_window() {
    int budget = costs_.window;

    while (budget > 0) {
        if (sweep_left_ > 0) {
            int step = std::min(budget, sweep_left_);
            sweep_left_ -= step;
            budget -= step;
            work_.work_cycles += uint64_t(step);
            continue;
        }
        if (merge_members_ > 0) {
            while (merge_members_ > 0 && budget >= costs_.merge_member) {
                budget -= costs_.merge_member;
                work_.work_cycles += uint64_t(costs_.merge_member);
                --merge_members_;
            }
            if (merge_members_ > 0) break;
            continue;
        }
        if (releases_ > 0) {
            if (budget < costs_.release) break;
            budget -= costs_.release;
            work_.work_cycles += uint64_t(costs_.release);
            --releases_;
            continue;
        }
        if (queue_.empty()) break;

        Entry entry = queue_.front();
        if (!start_entry(entry, budget)) break;
        queue_.pop_front();
        if (entry.kind == MERGE || entry.kind == COMPLETION) --waiting_;
    }

    if (!queue_.empty() || merge_members_ > 0 || sweep_left_ > 0) ++work_.backlog_rows;
}

// =============================================================================
// List walk
// =============================================================================

void StripeLabeler::walk(int cycles) {
    while (cycles > 0 && !walks_.empty()) {
        Walk& head = walks_.front();
        int need = head.cycles - walk_progress_;
        if (need > cycles) {
            walk_progress_ += cycles;
            return;
        }
        cycles -= need;
        walk_progress_ = 0;

        // writes since the oldest pixel, itself included
        int distance = int(std::min<uint64_t>(ring_writes_ - head.first_ring, 1u << 30));
        work_.ring_peak = std::max(work_.ring_peak, distance);
        if (distance > RING_ENTRIES) ++work_.ring_overflows;
        walks_.pop_front();
    }
}

// =============================================================================
// Rows and frames
// =============================================================================

void StripeLabeler::start_frame() {
    previous_.clear();
    previous_number_ = -2;
}

void StripeLabeler::row(int number, const uint8_t* foreground) {
    std::vector<Run> runs;
    for (int c = 0; c < STRIPE_COLUMNS; ++c) {
        if (!foreground[c]) continue;
        int first = c;
        while (c + 1 < STRIPE_COLUMNS && foreground[c + 1]) ++c;
        runs.push_back({first, c, -1});
    }

    size_t queued_before = queue_.size();
    pass(number, runs, number == previous_number_ + 1, foreground[0] || foreground[STRIPE_COLUMNS - 1], true);
    previous_number_ = number;

    // new work of this row against one window
    int demand = 0;
    for (size_t i = queued_before; i < queue_.size(); ++i) {
        const Entry& entry = queue_[i];
        if (entry.kind == EDGE) demand += entry.a;
        else if (entry.kind == MERGE) demand += costs_.merge_first;
        else if (entry.kind == COMPLETION) demand += costs_.completion;
    }
    if (demand > costs_.window) ++work_.rows_over;
    if (backlog_histogram_.size() <= size_t(waiting_)) backlog_histogram_.resize(size_t(waiting_) + 1, 0);
    ++backlog_histogram_[size_t(waiting_)];

    walk(costs_.row_cycles - costs_.window);
    execute_window();
    walk(costs_.window);
}

void StripeLabeler::finish_frame() {
    pass(previous_number_ + 1, {}, true, false, false);
    enqueue({FRAME_END, 0, frame_});
    ++frame_;
    previous_.clear();
    previous_number_ = -2;

    walk(costs_.row_cycles - costs_.window);
    execute_window();
    walk(costs_.window);
}

StripeFrameWork StripeLabeler::take_work() {
    StripeFrameWork work = work_;
    work_ = StripeFrameWork{};
    work_.queue_peak = waiting_;
    work_.labels_peak = labels_taken_;
    work_.walk_peak = int(walks_.size());
    return work;
}

}  // namespace readout
