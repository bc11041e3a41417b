// =============================================================================
// dose.hpp : labeler work queue and pixel ring under load
// =============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <set>
#include <vector>

#include "formats.hpp"

namespace readout {

// executor and list walk cycles
struct LabelerCosts {
    int window          = 37;    // executor cycles per row at the minimum spacing
    int row_cycles      = 175;   // cycles per row time
    int edge            = 1;
    int edge_foreground = 3;
    int merge_same      = 2;
    int merge_first     = 6;     // first label of a victim blob
    int merge_member    = 2;     // every further label, pausable
    int completion      = 3;
    int frame_end       = 1;
    int release         = 2;     // per closed blob
    int sweep           = 1024;  // after a dropped completion
    int walk_pixel      = 2;     // list walk cycles per pixel
    int walk_blob       = 4;     // list walk cycles per blob
    int walk_queue      = 16;    // closed blobs waiting for the walk
};

constexpr int LABELS       = 1 << LABEL_BITS;
constexpr int RING_ENTRIES = 1024;

// what one frame asked of one stripe's labeler
struct StripeFrameWork {
    int      queue_peak      = 0;  // MERGE and COMPLETION entries waiting, largest
    int      queue_overflows = 0;
    int      label_overflows = 0;
    int      ring_overflows  = 0;
    int      labels_peak     = 0;  // labels taken and not yet freed
    int      ring_peak       = 0;  // ring writes from a blob's first pixel to its walk end
    int      walk_peak       = 0;  // closed blobs waiting for the walk
    int      rows_over       = 0;  // rows whose new work exceeded one window
    int      backlog_rows    = 0;  // rows that ended with work left
    uint64_t merges          = 0;
    uint64_t completions     = 0;
    uint64_t closed          = 0;
    uint64_t closed_pixels   = 0;  // pixels of the closed blobs
    uint64_t work_cycles     = 0;  // executor cycles demanded
    uint64_t runs            = 0;
    uint64_t pixels          = 0;
};

// Row-level model of one stripe's labeler: run lists, equivalence table, work
// queue executed in the window after each pass, and the list walk over the
// pixel ring. Merges change the table when they start.
class StripeLabeler {
public:
    explicit StripeLabeler(const LabelerCosts& costs = {}, int queue_depth = 1 << 30);

    void start_frame();
    void row(int number, const uint8_t* foreground);  // 128 columns, nonzero for foreground
    void finish_frame();
    StripeFrameWork take_work();

    int queue_length() const { return waiting_; }

    // as if a completion of this frame had been dropped: FRAME_END sweeps
    void inject_completion_loss() { dropped_frames_.insert(frame_); }

    // stripe rows by the backlog after the row's entries were queued
    const std::vector<uint64_t>& backlog_histogram() const { return backlog_histogram_; }

private:
    enum Kind { MERGE, EDGE, COMPLETION, FRAME_END };
    struct Entry {
        Kind kind;
        int  a;  // victim, label, or EDGE cost
        int  b;  // survivor or row tag
    };
    struct Run {
        int first;
        int last;
        int label;
    };
    struct Walk {
        int      cycles;
        uint64_t first_ring;
    };

    int  take_label();
    void enqueue(const Entry& entry);
    void pass(int number, const std::vector<Run>& runs, bool adjacent, bool edge_foreground, bool row_pass);
    void execute_window();
    bool start_entry(const Entry& entry, int& budget);
    void close_blob(int root);
    void walk(int cycles);

    LabelerCosts costs_;
    int          queue_depth_;

    // label table
    std::vector<int>      parent_, next_, tail_, pixels_, y_max_;
    std::vector<uint8_t>  alive_;
    std::vector<uint64_t> first_ring_;
    std::vector<int>      frame_of_;
    int                   frame_ = 0;
    std::deque<int>       free_;
    int                   never_used_ = 0;
    int                   labels_taken_ = 0;

    // pass state
    std::vector<Run> previous_;
    int              previous_number_ = -2;
    uint64_t         ring_writes_ = 0;

    // executor
    std::deque<Entry> queue_;
    int               waiting_        = 0;
    int               merge_members_  = 0;  // member steps left of a paused merge
    int               releases_       = 0;
    int               sweep_left_     = 0;
    std::set<int>     dropped_frames_;  // frames that lost a completion

    // list walk
    std::deque<Walk> walks_;
    int              walk_progress_ = 0;

    StripeFrameWork       work_;
    std::vector<uint64_t> backlog_histogram_;
};

}  // namespace readout
