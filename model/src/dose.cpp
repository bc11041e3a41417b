// =============================================================================
// dose.cpp : labeler work queue and pixel ring under load
// =============================================================================
#include "dose.hpp"

#include <algorithm>

namespace readout {

namespace {

void count(std::vector<uint64_t>& histogram, int value) {
    if (histogram.size() <= size_t(value)) histogram.resize(size_t(value) + 1, 0);
    ++histogram[size_t(value)];
}

}  // namespace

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

void StripeLabeler::free_labels(int root) {
    for (int label = root; label >= 0; label = next_[label]) {
        free_.push_back(label);
        --labels_taken_;
    }
}

// A blob that cannot be walked is closed at the higher cost and its labels are
// freed at once. Every other blob keeps its labels until the walk reads it.
void StripeLabeler::close_blob(int root, int& cost) {
    alive_[root] = 0;
    ++work_.closed;
    work_.closed_pixels += uint64_t(pixels_[root]);

    bool oversized = pixels_[root] > costs_.blob_pixels;
    bool overwritten = ring_writes_ - first_ring_[root] > uint64_t(costs_.ring_entries);
    bool full = int(walks_.size()) >= costs_.walk_queue;
    if (oversized || overwritten || full) {
        if (oversized) ++work_.oversized;
        else if (overwritten) ++work_.ring_overflows;
        else ++work_.walk_losses;
        free_labels(root);
        cost = costs_.completion_lost;
        return;
    }

    int cycles = costs_.walk_blob + costs_.estimator_blob + costs_.walk_pixel * pixels_[root];
    walks_.push_back({root, cycles, first_ring_[root]});
    work_.walk_peak = std::max(work_.walk_peak, int(walks_.size()));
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

// An entry starts on any start cycle of the window, and the cycles it runs past
// the window are taken from the next one, as the pass waits for it.
bool StripeLabeler::start_entry(const Entry& entry, int& budget) {
    int cost = 0;
    switch (entry.kind) {
    case EDGE:
        cost = entry.a;
        break;

    case MERGE: {
        int victim = parent_[entry.a], survivor = parent_[entry.b];
        if (victim == survivor) {
            cost = costs_.merge_same;
            break;
        }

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
        cost = members == 1 ? costs_.merge_single : costs_.merge_first;
        merge_members_ = members - 1;
        break;
    }

    case COMPLETION: {
        cost = costs_.completion;
        int root = parent_[entry.a];
        if (alive_[root] && y_max_[root] == entry.b) close_blob(root, cost);
        break;
    }

    case FRAME_END:
        if (sweep_left_ > 0) return false;
        cost = costs_.frame_end;
        if (dropped_frames_.erase(entry.b)) {
            swept_roots_.clear();
            for (int label = 0; label < never_used_; ++label)
                if (alive_[label] && parent_[label] == label && frame_of_[label] == entry.b) {
                    alive_[label] = 0;
                    swept_roots_.push_back(label);
                }
            sweep_left_ = costs_.sweep_label * LABELS + costs_.sweep_root * int(swept_roots_.size());
        }
        break;
    }

    budget -= cost;
    work_.work_cycles += uint64_t(cost);
    return true;
}

void StripeLabeler::execute_window() {
    int budget = costs_.window - overrun_;
    uint64_t cycles_before = work_.work_cycles;

    while (budget > 0) {
        if (merge_members_ > 0) {
            budget -= costs_.merge_member;
            work_.work_cycles += uint64_t(costs_.merge_member);
            --merge_members_;
            continue;
        }
        if (releases_ > 0) {
            budget -= costs_.release;
            work_.work_cycles += uint64_t(costs_.release);
            --releases_;
            continue;
        }
        if (!queue_.empty() && start_entry(queue_.front(), budget)) {
            if (queue_.front().kind == MERGE || queue_.front().kind == COMPLETION) --waiting_;
            queue_.pop_front();
            continue;
        }

        // sweep in cycles no entry can use
        if (sweep_left_ > 0) {
            int step = std::min(budget, sweep_left_);
            sweep_left_ -= step;
            budget -= step;
            work_.work_cycles += uint64_t(step);
            if (sweep_left_ == 0)
                for (int root : swept_roots_) free_labels(root);
            continue;
        }
        break;
    }

    overrun_ = budget < 0 ? -budget : 0;
    if (overrun_ > 0) ++work_.overrun_rows;
    count(usage_histogram_, int(work_.work_cycles - cycles_before));
    if (!queue_.empty() || merge_members_ > 0 || sweep_left_ > 0) ++work_.backlog_rows;
}

// =============================================================================
// List walk
// =============================================================================

// The walk frees a blob's labels when it reads the record, and stops while the
// executor still owes four releases.
void StripeLabeler::walk(int cycles) {
    while (cycles > 0) {
        if (!walking_) {
            if (walks_.empty() || releases_ >= costs_.release_fifo) return;
            current_ = walks_.front();
            walks_.pop_front();
            walking_ = true;
            walk_progress_ = 0;
            free_labels(current_.root);
            ++releases_;
        }

        int need = current_.cycles - walk_progress_;
        if (need > cycles) {
            walk_progress_ += cycles;
            return;
        }
        cycles -= need;
        walking_ = false;

        // writes since the oldest pixel, itself included
        int distance = int(std::min<uint64_t>(ring_writes_ - current_.first_ring, 1u << 30));
        work_.ring_peak = std::max(work_.ring_peak, distance);
        if (distance > costs_.ring_entries) ++work_.ring_overflows;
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
        else if (entry.kind == MERGE) demand += costs_.merge_single;
        else if (entry.kind == COMPLETION) demand += costs_.completion;
    }
    if (demand > costs_.window) ++work_.rows_over;
    count(backlog_histogram_, waiting_);

    walk(costs_.row_cycles - costs_.window);
    execute_window();
    walk(costs_.window);
    count(walk_histogram_, int(walks_.size()));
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
