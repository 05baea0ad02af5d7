/* ============================================================================
 * efifo_capture.h
 * C interface of the capture predictor and ring decoder
 * ========================================================================= */

#ifndef EFIFO_CAPTURE_H
#define EFIFO_CAPTURE_H

#include <stdint.h>

#include "efifo_model.h"

#ifdef __cplusplus
extern "C" {
#endif

/* ---------------------------------------------------------------------------
 * Ring, groups and units
 * ------------------------------------------------------------------------ */
#define EFIFO_GROUP_WORDS     145
#define EFIFO_GROUP_UNITS     16
#define EFIFO_UNIT_WORDS      9
#define EFIFO_EVENTS_PER_UNIT 4
#define EFIFO_RING_GROUPS     115704u
#define EFIFO_RING_WORDS      16777080u
#define EFIFO_POST_MAXIMUM    3600000u

enum efifo_unit_code {
  EFIFO_UNIT_PAIR = 0, EFIFO_UNIT_SINGLE = 1, EFIFO_UNIT_EVENTS = 2, EFIFO_UNIT_PADDING = 3
};

enum efifo_event_kind {
  EFIFO_EVENT_DELETION = 0, EFIFO_EVENT_INSERTION = 1, EFIFO_EVENT_UNDERFLOW = 2,
  EFIFO_EVENT_OVERFLOW = 3, EFIFO_EVENT_ABORT = 4, EFIFO_EVENT_LOST_DRAIN = 5,
  EFIFO_EVENT_SIDE_LOST = 6, EFIFO_EVENT_SIDE_PRESENT = 7, EFIFO_EVENT_MISALIGNED = 8,
  EFIFO_EVENT_MARKER_SPACING = 9, EFIFO_EVENT_DROPPED = 10, EFIFO_EVENT_CODING_ERROR = 11,
  EFIFO_EVENT_LOCK_LOST = 12, EFIFO_EVENT_TRIGGER = 13, EFIFO_EVENT_BANK_ERROR = 15
};

enum efifo_trigger_source {
  EFIFO_TRIGGER_BIT = 0, EFIFO_TRIGGER_EVENT = 1, EFIFO_TRIGGER_COLUMN = 2
};

/* Column record op: 0 to 4 as efifo_model_pop_column, 5 a deleted column */
#define EFIFO_OP_DELETED 5

/* Trace status bits */
#define EFIFO_TRACE_RUNNING   0x01u
#define EFIFO_TRACE_TRIGGERED 0x02u
#define EFIFO_TRACE_STOPPED   0x04u
#define EFIFO_TRACE_WRAPPED   0x08u
#define EFIFO_TRACE_OVERRUN   0x10u

/* ---------------------------------------------------------------------------
 * Records
 *
 * A column record holds 36 bits per lane, the data in bits 31:0 and the
 * control bits in bits 35:32. An event record holds its fields as written,
 * the time modulo 2^24 and the column number modulo 2^32.
 *
 * efifo_capture_unit holds one unit: its code, the number of records in it
 * (2 for a pair, 1 for a single column, 1 to 4 for an event unit, 0 for
 * padding), the column records in columns[0] and columns[1] and the event
 * records in events[0] to events[3]. Entries beyond the count are zero.
 * ------------------------------------------------------------------------ */
typedef struct {
  unsigned kind;
  unsigned port;
  unsigned lane;
  uint32_t time;
  uint32_t column;
} efifo_event_record;

typedef struct {
  int code;
  int count;
  uint64_t columns[2][EFIFO_LANES];
  efifo_event_record events[EFIFO_EVENTS_PER_UNIT];
} efifo_capture_unit;

/* ---------------------------------------------------------------------------
 * Capture predictor
 *
 * efifo_capture_create: ring_groups 0 selects the full ring of 115,704
 * groups. A smaller ring is for tests only.
 *
 * efifo_capture_arm: the arm write as taken by the transmit word domain at
 * cycle, with the recorded port, the trigger source, mask and compare value
 * and the post-trigger count. A capture that has stopped can be armed again,
 * and the ring is then written from address 0 again. An arm while running
 * has no effect.
 *
 * efifo_capture_column: one column record of the recorded port, with the
 * transmit word cycle of its slot and its op. A deleted column (op 5) comes
 * just before the column sent in its place, at the same cycle. Deletion,
 * insertion and abort records are made from ops 5, 1 and 4.
 *
 * efifo_capture_event: one event of kind 2, 3, 5 to 12 or 15 at the cycle
 * at which the trace unit sees it, with underflow and overflow at the cycle
 * of their slot. The lane is recorded for kinds 11, 12 and 15 only, and side
 * lost and side present carry the recorded port whatever port is given. The
 * caller gives a bank error at the cycle of its record, one cycle late when
 * the other bank of its lane has one in the same cycle.
 *
 * efifo_capture_trigger and efifo_capture_stop: a write of the trigger bit,
 * or of 0 to the arm bit, as taken at cycle. The trigger bit acts in every
 * trigger source. A stop records nothing of its own cycle.
 *
 * Calls are made in cycle order, and within one cycle in any order. The
 * queries below settle the current cycle, so it must be complete when they
 * are called. Inputs while no capture runs are ignored. A refused call
 * returns -1 and leaves its reason in efifo_capture_last_error, and an
 * accepted one returns 0.
 *
 * Records are placed by these rules:
 * - The events of a cycle, ordered by kind, port and lane with a trigger
 *   record last, make one entry of the batch queue. An event numbered by
 *   the next column recorded gets the first column of its own cycle or a
 *   later one.
 * - Column records fill pairs in stream order, in the cycle in which they
 *   are recorded.
 * - The packer is stepped cycle by cycle. An entry reaches the serializer
 *   in the cycle after it was queued at the earliest, one record a cycle
 *   moves on into the unit under assembly, and that unit is written at the
 *   first unit boundary at which it holds four records or nothing else
 *   waits. A cycle is no boundary while a pair is open or started in it,
 *   while the last event unit is still being written and while a group
 *   header waits, and the FIFO write port takes the column records first.
 *   An overrun is not predicted, so the queue and the FIFO never fill.
 * - A column trigger compares every column record, deleted ones included.
 *   The trigger column is the column that the trigger record names, and
 *   the capture stops after the column numbered trigger column plus the
 *   post-trigger count. A half-filled pair is then written as a single
 *   column, every record still waiting follows, four to a unit, and
 *   padding completes the group.
 * - The wrapped bit is set once the number of groups written reaches the
 *   ring size, so a capture that fills the ring exactly stops at address 0
 *   with the bit set.
 * ------------------------------------------------------------------------ */
typedef struct efifo_capture efifo_capture;

efifo_capture *efifo_capture_create(uint32_t ring_groups);
void efifo_capture_destroy(efifo_capture *capture);

int efifo_capture_arm(efifo_capture *capture, uint64_t cycle, int port, int source,
                      uint32_t mask, uint32_t compare, uint32_t post_count);
int efifo_capture_column(efifo_capture *capture, uint64_t cycle,
                         const uint64_t words[EFIFO_LANES], int op);
int efifo_capture_event(efifo_capture *capture, uint64_t cycle, int kind, int port, int lane);
int efifo_capture_trigger(efifo_capture *capture, uint64_t cycle);
int efifo_capture_stop(efifo_capture *capture, uint64_t cycle);

/* ---------------------------------------------------------------------------
 * Predicted ring
 *
 * efifo_capture_status: the trace status bits. The overrun bit is never
 * predicted. efifo_capture_stop_address reads 0 until the capture stops.
 * efifo_capture_columns: column records so far, the number of the next one.
 *
 * efifo_capture_groups: groups held in the ring, at most ring_groups.
 * Group 0 is the oldest. efifo_capture_group gives the header address and
 * the 145 words of one, and efifo_capture_unit_at one of its units.
 * efifo_capture_image writes every group held into ring, indexed by word
 * address, and leaves the other words as they are.
 * ------------------------------------------------------------------------ */
unsigned efifo_capture_status(efifo_capture *capture);
uint32_t efifo_capture_stop_address(efifo_capture *capture);
uint64_t efifo_capture_columns(efifo_capture *capture);
uint32_t efifo_capture_groups(efifo_capture *capture);
int efifo_capture_group(efifo_capture *capture, uint32_t group, uint32_t *address,
                        uint32_t words[EFIFO_GROUP_WORDS]);
int efifo_capture_unit_at(efifo_capture *capture, uint32_t group, int unit,
                          efifo_capture_unit *result);
void efifo_capture_image(efifo_capture *capture, uint32_t *ring);
uint32_t efifo_capture_ring_groups(const efifo_capture *capture);
const char *efifo_capture_last_error(const efifo_capture *capture);

/* ---------------------------------------------------------------------------
 * Ring decoder
 *
 * efifo_ring_decode: reads the ring words, indexed by word address, of a
 * ring of ring_groups groups (0 for 115,704), from the stop address and the
 * wrapped bit of the trace status. It returns NULL only when out of memory.
 * Groups are taken oldest first: from address 0 to the stop address, or
 * from the stop address round to it when wrapped.
 *
 * The decoder checks the format and stops at the first error, which
 * efifo_ring_error returns with the word address at fault. The checks are:
 * the stop address lies on a group start within the ring, padding units
 * are nine zero words and appear only at the end of the newest group, a
 * single column unit holds zero in its second record, an event unit holds
 * a count of 1 to 4 in bits 2:0 of its first word and zero in bits 31:3,
 * every record has a kind of 0 to 13 or 15 and a lane of 0 unless its kind
 * is 11, 12 or 15, and the words of unused records are zero.
 *
 * efifo_ring_groups counts the groups decoded before any error, oldest
 * first, and efifo_ring_unit gives one of their units.
 * ------------------------------------------------------------------------ */
typedef struct efifo_ring efifo_ring;

efifo_ring *efifo_ring_decode(const uint32_t *ring, uint32_t ring_groups,
                              uint32_t stop_address, int wrapped);
void efifo_ring_destroy(efifo_ring *ring);
int efifo_ring_error(const efifo_ring *ring, uint32_t *address);
const char *efifo_ring_error_text(const efifo_ring *ring);
uint32_t efifo_ring_groups(const efifo_ring *ring);
uint32_t efifo_ring_group_address(const efifo_ring *ring, uint32_t group);
int efifo_ring_unit(const efifo_ring *ring, uint32_t group, int unit, efifo_capture_unit *result);

/* ---------------------------------------------------------------------------
 * Comparer
 *
 * efifo_capture_compare: checks a decoded ring against a stopped prediction,
 * field by field, oldest group first. It returns 0 when they agree and 1 at
 * the first mismatch, which it describes in mismatch: the group (oldest
 * first) and the address of its header, the unit (-1 for the ring as a
 * whole), the field, the values read and expected, and a line of text. A
 * format error of the decoded ring and a prediction that has not stopped
 * are mismatches too.
 * ------------------------------------------------------------------------ */
typedef struct {
  uint32_t group;
  uint32_t address;
  int unit;
  char field[40];
  uint64_t read;
  uint64_t expected;
  char text[200];
} efifo_capture_mismatch;

int efifo_capture_compare(efifo_capture *expected, const efifo_ring *decoded,
                          efifo_capture_mismatch *mismatch);

#ifdef __cplusplus
}
#endif

#endif
